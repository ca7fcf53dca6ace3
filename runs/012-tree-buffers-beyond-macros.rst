Clock tree: buffers beyond the macros
=====================================

Run 011 missed the clock plan, the port-register window, setup and hold, all at the east edge, whose
registers came up to 180 ps after the mean once routed. This record covers the experiments that found the
cause and the fix, and the stage run that tried it. The experiments started from the placement of run 011
(commit 6b1438a, RTL of a05fc32) in scratch folders outside the repository, and built the tree alone, without
repair. Arrivals are at the slow corner, with the clock wires estimated as M5 at placement, or with the
parasitics of a global route made for the purpose.

Cause
-----

The placement estimate of run 011's tree read a skew of 103 ps, but a global route of the same tree read
253 ps, with one flop at 649 ps. The latest register, ``ft_out_data[1]``, hung from the leaf
``clkbuf_leaf_371_core_clk_regs``, which the tree builder had clustered across the payload macros: the leaf
stood at (255, 50) um beside ``row_read[0]`` of the copy egress, and ``ft_out_data[1]`` stood at (184, 56) um.
Its driver stood west of the macros too, and global route took both nets round them::

    [INFO GRT-0237] Net clknet_5_21__leaf_core_clk_regs global route wire length: 279.87um
            Layer M4   : 145.92um
            Layer M5   : 131.67um
    [INFO GRT-0237] Net clknet_leaf_371_core_clk_regs global route wire length: 212.04um

The first net spans about 95 um. M1 to M4 are blocked over the macros, and M6 there is crowded, so the router
went round on M4 and M5. The same happened on the gate level: the builder had legalized
``clkbuf_4_10__f_core_clk`` and ``clkbuf_4_11__f_core_clk``, whose H-tree points fell on the payload macros, to
their west edge at x = 188.5 um, while their leaves stood at the east edge near x = 271 um. The builder's log
shows it treats the macros as blockages (``CTS-0201 10 blockages from hard placement blockages and placed
macros will be used``), but it moves a buffer toward the root and not toward its loads.

Fix
---

After the build, every tree buffer whose wire to a load would run more than 20 um over macros, on the better of
the two L-shaped routes, gives those loads to a copy of itself at their centre, or moves there when all its
loads are beyond. The copy is driven by the buffer of the parent's level, in the same tree, that reaches it
with the least wire over macros, so that every path keeps its number of buffers (``flow/clock_gates.tcl``,
commit fd1e4ad). Earlier forms were tried first. The first (a) measured the straight line, acted on any load,
and drove each copy from its original's own input net. It copied the root and upper levels for loads a few um
beyond the member banks. The second (b) acted only where two or more loads lay beyond, and still drove the
copies from the original's input, which left the long wire on the input side.

.. list-table:: Tree of run 011's placement, slow corner
   :header-rows: 1

   * - variant
     - buffers moved, copied
     - skew, placement estimate
     - skew, global route
     - latest register, global route
     - port registers about their mean, global route
   * - builder alone
     - −
     - 103 ps
     - 253 ps
     - 649 ps
     - −52 to +190 ps
   * - a, straight line, copies on the original's input
     - 9, 35
     - 112 ps
     - 289 ps
     - 646 ps
     - −68 to +159 ps
   * - b, two loads or more, copies on the original's input
     - 3, 4
     - −
     - 219 ps
     - 616 ps
     - −39 to +170 ps
   * - flow, copies on the parent level's nearest buffer
     - 2, 5
     - −
     - 107 ps
     - 491 ps
     - −42 to +42 ps

The flow's variant read 69 ps of skew and −28 to +25 ps at the port registers at the fast corner, also on
global-route parasitics. The window that sign-off allows the port registers is 45.5 ps each way, so the
margin at the slow corner is small.

Stage run
---------

The flow with this fix, and with the scan inputs' port buffers, ran ``make grt`` at eight threads on the same
synthesized netlist. Placement ran again for the port buffers, with the same setup WNS of +14.1 ps. The tree
stage moved and copied the same buffers and repaired both corners::

    cts: before repair, setup WNS -284.5 ps, TNS -89769.8 ps, hold WNS -70.9 ps
    cts: after repair, setup WNS 11.1 ps, TNS 0.0 ps, hold WNS 9.4 ps, both corners

Global route then read, before its repair::

    grt: before repair, slow setup WNS -121.0 ps TNS -15495.7 ps hold WNS 11.6 ps, fast setup WNS 163.2 ps TNS 0.0 ps hold WNS -13.6 ps

against −222.2 ps of setup and −76.0 ps of hold at the fast corner in run 011. The run was stopped during the
global route's repair, once the synthesis with reset gates (commit b4da952) had been started as run 013 from
a clean clone, so no later figure of this run exists. Each ``scan_in`` port of its tree database drives one
buffer: ports 11 to 15 the new port buffers, and ports 0 to 10 a hold buffer that the tree stage's repair
put right behind the pin.
