Orthez-MCD integration manual
=============================

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one 200 GbE port of the NIC, delivered as the hard
block ``orthez_mcd`` on ASAP7, with a 1.1 GHz core clock, a 1 GHz fabric clock and thirteen SRAM macros. It
takes packets from the receive parser on its west edge and sends copies and replies to the DMA write engine and
receive WQE requests to the fabric on its east edge. It also carries the host write bus from the transport
engine on its north edge to the PCIe controller on its south edge. This manual gives what the chip provides
around the block to place it, clock and reset it, route the host write bus through it, power it and run its
scan chains. What the ports carry is given in the interface specification (Orthez-MCD interface), and how the
block produces it in the specification (Orthez-MCD specification).

Some figures come only from a final database. They stand in tables with the make target or the
report that gives them. They are those of run 027's final database of the mended RTL, which ``make
signoff`` read in run 028.

Views
-----

``make final views`` builds every view from the final database into ``build/orthez_mcd/views``. The text views
that integration reads are committed under ``views/``, copied there from the signed-off build by
``make copy-views``, and sign-off holds each committed view equal to the one that the build gives. The first
line of each text view says that ``make views`` generated it. The GDS, the netlist, the SPEF and the scan chain
order are built and not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``orthez_mcd.gds``
     - no
   * - abstract with pins, obstructions and supply pins
     - ``orthez_mcd.lef``
     - yes
   * - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``orthez_mcd_SS.lib``, ``orthez_mcd_TT.lib``, ``orthez_mcd_FF.lib``
     - yes
   * - netlist, without taps and fill
     - ``orthez_mcd.v``
     - no
   * - parasitics of each corner
     - ``orthez_mcd_SS.spef``, ``orthez_mcd_TT.spef``, ``orthez_mcd_FF.spef``
     - no
   * - constraints of the functional and the shift mode
     - ``orthez_mcd_func.sdc``, ``orthez_mcd_shift.sdc``
     - yes
   * - feedthrough pin order
     - ``orthez_mcd_feedthrough.txt``
     - yes
   * - scan chain order
     - ``orthez_mcd_scan_chains.txt``
     - no

Each timing model is written in an OpenROAD session that holds only its own corner's libraries, so each has
its own corner's clock-to-output. The models are written from the functional mode's constraints without the port
drivers, so their arcs count from the pins and the chip adds its own drivers. They carry no on-chip variation
derate, since ``write_timing_model`` leaves the session's derates out, so the chip derates the block's arcs as it
derates its own cells. The SRAMs have only a typical timing view, so at SS and FF every arc through an SRAM is an
estimate.

The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The SRAM macros are
empty cells in the GDS, since the kit has no layout of them, and the chip's stream allows empty ``fakeram``
cells as the block's does.

The constraint views are the project's constraints of each mode, with each port budget's reference pin written
out as the register nearest the clock's mean arrival at SS. They need no procedure of the sign-off's own, and
OpenSTA reads them as they are. They propagate the clocks only when ``::clock_tree_built`` is 1, which a reader
sets for the routed block.

``make check-views`` holds the committed abstract's pins to the pin shapes of the built GDS, layer and
position, and to the RTL's ports, and holds the feedthrough pin order to the abstract. A chip that runs the
project's sign-off keeps the block's RTL among its sources and names the block under ``[[macro]]`` with the
abstract, the GDS and the three timing models as its slow, typical and fast views.

Placement
---------

The block's outline is 289.44 x 146.88 um (42,513 um2), with its long edges north and south. The abstract's
origin is the outline's lower left corner, and every position below is in um from it.

The block is placed in orientation R0, at an origin whose x is a multiple of 0.192 um and whose y is a multiple
of 0.048 um. Its pins then stand on the chip's M4, M5 and M7 tracks, which the platform lays from the same
offsets in the chip as in the block. Any other orientation puts some of the pins between the tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - pins
   * - west
     - receive parser, test controller
     - ``s_axis``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, 327 pins on M4
   * - east
     - DMA write engine, fabric
     - ``m_axis``, ``wqe_req``, ``fab_clk``, ``fab_rst_n``, 487 pins on M4
   * - north
     - transport engine
     - ``ft_in_data``, ``ft_in_side``, 576 pins on M5 and M7
   * - south
     - PCIe controller
     - ``ft_out_data``, ``ft_out_side``, 576 pins on M5 and M7

The abstract obstructs M1 to M9, and the implant layers of the cells' threshold voltages, over the whole
outline. The chip therefore places nothing inside the outline and routes nothing over the block on M1 to M9.
The only layers that cross the block are Pad and V9, which join the supply pins (Power). The host write bus in
particular passes through the block's pins and registers and is never routed over it.

The chip reaches every signal pin from outside the outline. The west edge has one pin in 8.7 M4 tracks and the
east edge one in 5.8, so the chip keeps the M4 tracks beside those edges free for the pins' wires.

Ports and budgets
-----------------

Each signal pin is a rectangle at the edge of the outline, 0.5 um deep. The M4 pins are 0.024 um high, the M5
pins 0.024 um wide and the M7 pins 0.032 um wide. The abstract gives each pin's layer and position. The table
gives the span of each interface, from the centre of its first pin to that of its last.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge and layer
     - span (um)
     - clock
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west, M4
     - y 5.39 to 18.73
     - both
   * - core clock and reset
     - ``core_rst_n``, ``core_clk``
     - west, M4
     - y 19.16 and 19.55
     -
   * - ingress
     - ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tkeep``, ``s_axis_tdata``
     - west, M4
     - y 19.98 to 141.52
     - ``core_clk``
   * - egress
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - east, M4
     - y 5.29 to 122.51
     - ``core_clk``
   * - fabric clock and reset
     - ``fab_rst_n``, ``fab_clk``
     - east, M4
     - y 122.80 and 123.08
     -
   * - WQE requests
     - ``wqe_req_ready``, ``wqe_req_valid``, ``wqe_req_data``
     - east, M4
     - y 123.37 to 141.56
     - ``fab_clk``
   * - host write bus in
     - ``ft_in_data``, ``ft_in_side``
     - north, M5 and M7
     - x 188.27 to 254.29
     - ``core_clk``
   * - host write bus out
     - ``ft_out_data``, ``ft_out_side``
     - south, M5 and M7
     - x 188.27 to 254.29
     - ``core_clk``

Each port budget counts from the mean arrival of the port's clock at the block's registers. The chip's part is
the delay that it may take between that arrival at its own register and the block's pin, on an input, or between
the pin and its own register, on an output. The block closes the rest of the period, less the clock's setup
uncertainty. Hold counts from the same arrival with no delay on the chip's side. The constraint views name the
register that stands for the mean arrival.

The constraints of both modes give the functional ports the same budgets, which the slow clocks of shift
mode leave slack. The scan ports take 40% of their clock's period in each mode, but for ``scan_en``, which is
timed in shift mode alone.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chip's part
   * - ``s_axis_*``
     - ``core_clk``
     - 364 ps
   * - ``m_axis_*``
     - ``core_clk``
     - 409 ps
   * - ``ft_in_*``, ``ft_out_*``
     - ``core_clk``
     - 455 ps
   * - ``wqe_req_*``
     - ``fab_clk``
     - 400 ps
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - ``core_clk``
     - 364 ps in functional mode, 4,000 ps in shift mode
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 400 ps in functional mode, 4,000 ps in shift mode
   * - ``scan_en``
     - both
     - 4,000 ps against each in shift mode, and none in functional mode, where it is held at 0

The resets are asynchronous and have no budget on the chip's side. Inside the block, the paths of
``core_rst_n`` and ``fab_rst_n`` are bounded to 909 ps and 1,000 ps with no hold relation.

The block was closed with each input driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF. The
timing models take the chip's own drivers and loads, so a weaker driver or a heavier load shows in the chip's
timing of that port.

Clocks
------

``core_clk`` has a period of 909 ps and ``fab_clk`` one of 1,000 ps. The two are asynchronous to each other.
Their only crossings, the WQE FIFO and the handshake of each reset, lie inside the block, and every port but
``scan_en`` is timed against one clock. The block was closed with 27.3 ps of setup uncertainty on ``core_clk``,
30 ps on ``fab_clk`` and 8 ps of hold uncertainty on each, which the chip's clock jitter does not exceed.

Each clock drives its own tree inside the block, from its pin to every register, clock gate and SRAM of its
domain. The block's registers therefore see the clock an insertion delay after the pin, and the port budgets
count from their mean arrival. The chip's tree delivers each clock to the block's pin earlier than to the chip's
registers that exchange data with the block, by the block's mean insertion delay, so that the chip's registers
and the block's see one arrival. The timing models carry the insertion delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, and their other arcs count from the pin.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` at its registers
     - ``fab_clk`` at its registers
     - source
   * - SS
     - 272 to 369 ps, mean 316 ps
     - 76 to 80 ps, mean 78 ps
     - ``make views``, ``build/orthez_mcd/reports/views_clocks_SS.txt``
   * - TT
     - 208 to 294 ps, mean 244 ps
     - 57 to 60 ps, mean 58 ps
     - ``make views``, ``build/orthez_mcd/reports/views_clocks_TT.txt``
   * - FF
     - 171 to 252 ps, mean 202 ps
     - 46 to 49 ps, mean 47 ps
     - ``make views``, ``build/orthez_mcd/reports/views_clocks_FF.txt``

These figures count from the pin with no driver and no derate, as the timing models do. ``make check-clocks``
times each clock with sign-off's ``BUFx4`` driver on its pin and the 5% late derate, and so reads a little more.

In shift mode both clocks come from the tester (Scan).

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low, and each belongs to its own clock. The chip asserts each at any
time, holds it low for at least two cycles of its clock and releases it. Inside the block each reset enters a
two-flop synchronizer of its own clock, so the domain is reset at once and leaves reset on the second rising
edge after the pin rises. Each clock therefore runs while its reset is held and released, and the handshake
that releases the WQE FIFO after either reset needs both clocks running. The two resets act alone and may be
asserted and released in either order.

The receive parser and the DMA write engine are reset with ``core_rst_n``, so that ``s_axis`` and ``m_axis``
restart at a packet boundary. The WQE port's neighbour may be reset with either reset, since the fabric side
holds a presented request until ``wqe_req_ready`` and drops ``wqe_req_valid`` at once on ``fab_rst_n``.

.. list-table::
   :header-rows: 1

   * - ports
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - ``s_axis_tready``
     - Falls with ``core_rst_n`` in the same cycle. It rises at most 264 ``core_clk`` rising edges after
       ``core_rst_n`` rises, once the group table and the member list are cleared, and the first beat may be
       presented with its rise.
     - Stays high, and every beat is still accepted.
   * - ``m_axis_tvalid``, ``m_axis_*``
     - ``m_axis_tvalid`` falls with ``core_rst_n`` in the same cycle. A copy cut off by the reset never sends
       its last beat. ``m_axis_tvalid`` stays low until a copy or reply is ready.
     - Copies go on until the WQE lanes are full, and later copies then wait for room.
   * - ``wqe_req_valid``, ``wqe_req_data``
     - A request already presented is held until ``wqe_req_ready``. Each request in the clock-crossing FIFO is
       delivered in order or lost, never duplicated or corrupted. Requests waiting in the lanes are lost.
     - ``wqe_req_valid`` falls with ``fab_rst_n``. It stays low for at least two ``fab_clk`` edges after
       ``fab_rst_n`` rises and may rise from the third, once a request waits. The FIFO is released after a
       handshake, at most 25 ``fab_clk`` cycles after ``fab_rst_n`` rises.
   * - counters read in the replies
     - All eight are cleared.
     - ``wqe_lost`` counts the requests that the core side discards.
   * - ``ft_out_data``, ``ft_out_side``
     - Keep running, as under Feedthrough.
     - Keep running.

Feedthrough
-----------

The block carries the host write bus, ``ft_in_data`` (512 bits) and ``ft_in_side`` (64 bits), from its north
edge to ``ft_out_data`` and ``ft_out_side`` on its south edge through two register stages on ``core_clk``, with
no reset, enable or clock gate. Each bit leaves exactly two ``core_clk`` cycles after it enters, in every cycle
and through both resets. The block never clears the bus, and ``ft_out`` holds unknown values for the first two
cycles after ``core_clk`` starts.

Both stages are placed in the block's north band under the ``ft_in`` pins, and the second stage drives the
``ft_out`` pins over the payload macros on M5 to M7. The stages have a whole cycle between them. On each side
the chip has the budget that Ports and budgets gives, from the transport engine's register to ``ft_in`` and
from ``ft_out`` to the PCIe controller's register.

Bit i of each bus has its north and its south pin at the same x and on the same layer. From west to east the
bits run ``data[0]`` to ``data[511]`` and then ``side[0]`` to ``side[63]``, alternately on M5 and M7 with
``data[0]`` on M5, and the M5 pins stand clear of the block's M5 supply straps. The pin order,
``views/orthez_mcd_feedthrough.txt``, gives each bit's layer and x on both edges as the final layout has them,
so that the transport engine above and the PCIe controller below put their pins on the same tracks and the
chip routes each bit straight north and south to the block's edge.

While ``scan_en`` is high, the feedthrough's 1,152 flops shift on the scan chains, so ``ft_out`` carries chain
data in test.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, whose pins are its M9 straps. Each strap is 1.6 um wide and runs
north to south over the core, from y 2.151 to 144.729 um.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - x of the strap centres (um)
   * - ``VSS``
     - 13
     - 7.56, and every 21.6 um to 266.76
   * - ``VDD``
     - 13
     - 10.76, and every 21.6 um to 269.96

The chip's grid joins every strap from Pad through V9, with Pad straps across the block, or with bumps on the
straps. M9 is obstructed everywhere else over the outline.

Static IR drop is limited to 2.5% on each rail at the typical corner. The block's own drop, from its M9 straps to
its cells, adds to the drop of the chip's grid down to those straps, so the chip keeps its own part to what the
block leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - block's power at the workload, an estimate
     - 96.28 mW
     - sign-off power, ``make signoff``
   * - block's worst static drop, every M9 strap fed
     - 0.92% on VDD, 37% of the limit
     - sign-off ir, ``make signoff``
   * - left to the chip's grid down to the M9 straps
     - 1.58%
     - the limit less the block's drop

Scan
----

Every flop but the four reset synchronizer flops is a scan flop, stitched into sixteen chains. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``, both on the west edge. Each chain holds the flops of one clock, so no
chain crosses between the clocks and none needs a lockup latch. The chains are cut from a walk down each
clock's tree, so a chain holds the flops of neighbouring clock nets rather than those of one band of the
block, and most of its steps join two flops of one clock net. The SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops a chain
     - source
   * - 0 to 14
     - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
     - ``core_clk``
     - 1,023 or 1,024
     - ``make views``, ``build/orthez_mcd/views/orthez_mcd_scan_chains.txt``
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 76
     - the same

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. While it is 1,
each flop takes its scan input and each clock gate passes its clock whatever its functional enable. While it is
0, each flop takes its functional input and each gate follows its enable, as in functional operation.
``scan_en`` is held at 0 in functional operation.

To shift, the tester holds ``scan_en`` at 1 and runs both clocks at 10 ns, and the ``core_clk`` chains and the
``fab_clk`` chain are shifted separately. The scan ports' budgets in shift mode are given under Ports and
budgets. Capture cycles run with ``scan_en`` at 0 and are timed by the functional mode's constraints.

``scan_en`` changes at most 4,000 ps after a rising edge of the clock, and the next edge of each clock comes
one shift period of 10 ns after that edge. The shift mode's constraints time ``scan_en`` from there to every
scan enable and clock gate test enable of each clock by that next edge. So the first capture edge comes at
least one shift period after the last shift edge, and the first shift edge at least one shift period after
the last capture edge. The timing models are those of functional mode and have no arc on ``scan_en``.

The chain order file of ``make views`` lists each chain from ``scan_in`` to ``scan_out``, a line per flop with
its position, clock and name in the netlist, and a last line for the ``scan_out`` port. The scan flop has only
an inverted output, so each chain inverts at every flop, and each line says whether that flop holds, or
``scan_out`` gives, the complement of the bit shifted in. ``make scan-check`` shifts a pattern through every
chain of the final netlist in Icarus.

The four reset synchronizer flops are on no chain. They follow the reset pins alone and release their domain
two clock edges after the pin rises.
