Clock tree: SRAMs on the register tree, gated branches late, hold repair
=======================================================================

The clock tree stage (``flow/cts.tcl``) was run twice on the placement of run 005, at six threads, with::

    FLOW_BUILD=/var/cache/orthez_mcd/build_route FLOW_THREADS=6 sh flow/run.sh cts openroad ... flow/cts.tcl
    REPORT_STAGE=cts REPORT_CORNER=slow (then fast) sh flow/run.sh report_cts_slow openroad ... flow/report.tcl

which are the commands of ``make cts``; make itself was not used, because settings for the later stages were
being added while the runs went on, which would have started synthesis again. Both corners were loaded for
the repairs only, and each corner was reported in a session of its own with placement parasitics and the
clock wires estimated as M5.

The tree builder took the SRAM clock pins off as intended and hung each macro on the nearest register leaf,
4 to 25 um from its clock pin (``reports/cts_sram_clocks.txt``). It built one register tree of 418
``BUFx12_ASAP7_75t_L`` over six levels for core_clk. It treated the 81 clock gates as macros, though, and
balanced each gate's clock pin against the free registers as if the gate were a register::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 81 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4021 sinks.

The registers behind a gate therefore arrive later by the gate and its own tree. Behind the copy queue's
gates, whose nets reach 303 flops each, that is up to 200 ps at the slow corner::

    345.5 ^ clkbuf_leaf_14_core_clk/Y           (the gate's clock pin, as a free register's)
    375.5 ^ u_replication.u_copy_queue.g_entry[0].u_gate.u_cell/GCLK
    559.5 ^ u_replication.u_copy_queue.entries[2084]$_DFF_P_/CLK

The scan chains are stitched by location and run from free into gated flops, so a direct QN to SI step sees
that skew as a hold miss of about 110 ps before repair, and so do short functional paths.

In the first run hold repair used ``BUFx2`` only, as the platform bars the HB delay cells (``*xp*``). It
inserted 12,404 buffers and stopped at −78 ps, the worst endpoint unchanged after the first thousand moves::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12404 hold buffers.

The second run frees ``HB1xp67`` to ``HB4xp67`` (LVT and RVT) for hold repair only. It inserted 10,987 cells and
left −48 ps at the fast corner with a TNS of −730 ps. The HB cells are slow at the slow corner
(``HB4xp67`` 176 ps), and where the repair put one on a path that also feeds a register behind an earlier
clock, setup broke::

    490.6   clock network delay (propagated)    (launch, a gated flop)
    176.2  784.1 v hold21203/Y (HB4xp67_ASAP7_75t_R)
    405.9 1314.9   clock network delay (propagated)    (capture, a free flop)
    -78.9   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, BUFx2 for hold
     - run 2, HB cells for hold
   * - setup WNS, TNS, slow
     - +7.0 ps, 0
     - −78.9 ps, −7,486.5 ps
   * - setup WNS, fast
     - +188.7 ps
     - +188.7 ps
   * - hold WNS, TNS, slow
     - −77.8 ps, −7,728.8 ps
     - −14.1 ps, −28.2 ps
   * - hold WNS, TNS, fast
     - −78.2 ps, −10,813.7 ps
     - −47.9 ps, −730.3 ps
   * - hold cells inserted
     - 12,404
     - 10,987
   * - core_clk insertion delay, skew, slow
     - 357 to 560 ps, 203 ps
     - the same tree
   * - core_clk insertion delay, skew, fast
     - 219 to 355 ps, 136 ps
     - the same tree
   * - fab_clk insertion delay, skew, slow (fast)
     - 123 to 147 ps, 25 ps (71 to 85 ps, 14 ps)
     - the same tree
   * - SLVT share
     - 2.8% (2,236 of 80,769)
     - 2.8% (2,236 of 79,352)

Setup before either repair was −186.5 ps with a TNS of −9,992 ps, nearly all at clock gate enables, which the
gates' early clock leaves short. Hold WNS with ``scan_en`` free equalled the functional figure in both runs,
because the SI hold arcs of ``SDFH`` do not depend on the enable. The flow keeps run 2's setting, since
setup repair follows at global route and the slow-corner setup misses sit on paths that
repair can resize, while run 1's hold misses were beyond its reach.

Three ways to shorten the gated branches were tried on the tree alone, without repair, in scratch scripts
outside the repository, and none was kept:

.. list-table::
   :header-rows: 1

   * - tree builder option or step
     - core_clk latency, slow
     - hold WNS, TNS before repair
   * - ``-balance_levels``
     - 355 to 559 ps
     - −104.6 ps, −44,636 ps
   * - ``-no_insertion_delay``, with or without ``-balance_levels``
     - 291 to 609 ps
     - −227.6 ps, −107,834 ps
   * - each late gate moved up its branch by the mean lateness of its registers
     - 221 to 542 ps
     - −88.2 ps, −62,254 ps

The last moved 21 gates by 27 to 43 ps, but the skew is as much inside the free and the gated trees as between
them, so a mean per gate does not reach it. What is left open is a tree whose gated branches arrive with the
free registers: an own trunk with the gates' clock pins placed by their subtree's delay, or scan chains
ordered by clock branch so that no QN to SI step crosses from a free to a gated flop. Every figure on a path to
or from an SRAM rests on its typical-only model and is an estimate.
