Orthez-MCD integration notes
============================

Orthez-MCD is delivered as a hard block with its GDS, a LEF abstract, Liberty timing models for the slow, typical
and fast corners, the routed netlist, its SPEF, the constraints of both modes and the feedthrough pin order. The
NIC carries two instances, one per port. This note lists what the chip must provide around the block.

Clocks
------

``core_clk`` enters on the west edge and ``fab_clk`` on the east edge. The two are asynchronous to each other.
The block's port budgets count from the mean clock arrival at the block's port registers, so the chip's clock
tree must deliver each clock to the pin with the latency that the Liberty model states. In scan shift both
clocks run at 10 ns and the chains of each clock are shifted on their own.

Resets
------

Both resets are asserted asynchronously and must last at least two cycles of their own clock. The receive
parser and the DMA write engine must be reset together with ``core_rst_n``, so that ``s_axis`` and ``m_axis``
restart at a packet boundary. The WQE port's neighbour may be reset with either reset. The feedthrough has no
reset and must not be relied on to clear the host write bus.

Feedthrough
-----------

``ft_in_data`` and ``ft_in_side`` on the north edge reach ``ft_out_data`` and ``ft_out_side`` on the south edge
two ``core_clk`` cycles later. Bit i of each bus has its north and south pins at the same x. The flow writes the
pin order as a text file with the hand-off views, one line per bit with its x in microns, so that the transport
engine above and the PCIe controller below can place their pins to match.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. The chip grid must connect to them on M9 at the pitch of
the straps. The block's own static IR drop is part of the chip's budget, since drops of the levels add.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, all on the west edge. Chains 0 to 14 hold the
``core_clk`` flops and chain 15 the ``fab_clk`` flops. ``scan_en`` must be held low in functional operation.
