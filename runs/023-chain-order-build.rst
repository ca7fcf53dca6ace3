A build with the scan chains cut from the clock tree
=====================================================

Commit aa06dfe cuts the scan chains again after the clock tree from a walk down each clock's tree, ends each
chain on its flop nearest the west edge, and reads the clock tree stage's constraints after its placement
estimates (run 022). This run builds it once, as a release candidate would be built, to see the hold and delay
cells, the logic cells and the power that the change gives on routed parasitics. It is not release 1.1. Main
has since changed the chain ends and the clock tree stage's hold margin, and this build's views were not
committed.

Build
-----

A clean clone of aa06dfe in ``/work/x1``, with ``build`` a link to an empty folder under
``/var/cache/orthez_mcd``, ran ``make signoff SIGNOFF_FLAGS=--record`` at the default eight threads from
22:10. Until 00:26 the later trials of run 022 ran beside it, at four and eight threads, and so did one CI
run at four threads. Its placed database has release 1.0.1's content digest
and its clock tree database trial b's. Each stage's wall time and peak memory, from ``logs/*.time``:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis, floorplan, grid, placement
     - 368 s
     - 1.1 GB
   * - clock tree, with its reports
     - 352 s
     - 2.0 GB
   * - global route
     - 1,360 s
     - 3.3 GB
   * - detailed route
     - 3,255 s
     - 33.6 GB
   * - extraction and the ECO's five rounds with their extractions
     - 2,630 s
     - 32.1 GB
   * - final database, GDS, reports, views, picture
     - 439 s
     - 2.1 GB

The flow's stages took 8,404 s together and ended at 00:31. Release 1.0.1's first build took 15,220 s, with
a retry of the ECO's changed-net route after DRT-1231 in round 2. In this build round 2's changed-net route of
1,513 nets passed at the first attempt, so DRT-1231 did not occur::

    eco: round 2, 1 tree buffers for SRAMs, 5 buffers for slew, 591 delay cells for hold, 1513 nets changed
    eco: round 2, 1513 nets routed again, 0 router markers
    eco: round 5, start, slow setup WNS 20.5 ps TNS 0.0 ps hold WNS 14.9 ps, fast setup WNS 201.6 ps TNS 0.0 ps hold WNS 5.4 ps, 0 nets over the slew limit

Sign-off
--------

The sign-off ended at about 00:56 and printed::

    FAIL  rebuilt      2 of 7 items passed, 2 s
            fail views/orthez_mcd_SS.lib: 6670 entries differ from build/orthez_mcd/views/orthez_mcd_SS.lib
    PASS  slack        42 of 42 items passed, 306 s
    PASS  clocks       16 of 16 items passed, 1475 s
    figures: ... power_mw=96.139 period_ns=0.909 setup_slack_ns=0.020476 hold_slack_ns=0.00532 ...
    SIGNOFF FAIL orthez_mcd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` check compares the committed views with the build's. The three Liberty views and the two SDC
views differ, as they must for a new layout, and the LEF and the feedthrough pin order are equal. Every other
group passed, the bench's among them, with the pacing part and the mutants at 28 of 30 and 17 of 20 in control
logic. The project's own checks passed, 9 of them with the cell classes and the power split::

    pass  slvt_share     1643 of 78102 logic cells in SLVT, 2.1%, limit 32%, on build/orthez_mcd/final.odb
    pass  clocks         core_clk slow: 15351 registers, insertion 338 to 435 ps, mean 388 ps, skew 97 ps, 13 SRAMs 366 to 435 ps, 1871 port registers -35 to +35 ps about their mean 390 ps
    pass  clocks         core_clk fast: 15351 registers, insertion 207 to 282 ps, mean 241 ps, skew 75 ps, 13 SRAMs 224 to 293 ps, 1871 port registers -26 to +34 ps about their mean 242 ps
    scan shift: 16 passed, 0 failed

Figures resting on the SRAMs' typical-only models, the slack and the power among them, are estimates.

Cells and power
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1, run 018
     - this build
   * - hold and delay cells, final database
     - 10,621
     - 6,927
   * - of them added at the clock tree stage, at global route, by the ECO
     - 8,603, 1,485, 533
     - 5,566, 770, 591
   * - of them in front of SI pins, D pins, SRAM inputs, other logic
     - 3,876, 4,505, 586, 1,496
     - 968, 3,792, 646, 1,502
   * - logic cells routed
     - 81,809
     - 78,102
   * - setup WNS at SS, hold WNS at FF
     - +20.3 ps, +10.4 ps
     - +20.5 ps, +5.3 ps
   * - ``core_clk`` skew at SS and FF (``make check-clocks``)
     - 113 ps, not recorded
     - 97 ps, 75 ps
   * - port registers about their mean at SS
     - −43 to +41 ps (run 021)
     - −35 to +35 ps
   * - SLVT share
     - 1.8%
     - 2.1%
   * - power at the workload
     - 96.497 mW
     - 96.139 mW

The sign-off's power fell by 0.358 mW. Hold and delay cells gave 0.419 mW of it (1.993 to 1.574 mW), the gate
copies 0.051 mW and the macros 0.002 mW. Slew and setup buffers took 0.077 mW more, the synthesized logic 0.025
mW, the tree buffers 0.013 mW and the port buffers 0.002 mW, and the other clock cells changed by less than
0.003 mW each. The ECO's 591 delay cells are 289 in front of SI
pins and 282 in front of D pins, so routed parasitics still take hold from about one in seven of the 2,074 steps
between clock nets.

Targets
-------

The build meets the figures that release 1.1 must hold but for the committed views and a second build, and
the power target, which it beats by 0.36 mW. It misses the targets of at most 5,000 hold and delay cells and at most 76,000 logic cells.
Main's commit 656a3db repairs hold to zero at the clock tree stage, which on the same placement took global route
to 4,722 hold and delay cells and 75,716 logic cells (run 022). With the ECO adding about 600 cells, as here,
that would end near 5,300 and 76,300. The largest group left is the hold buffers in front of D pins behind
input ports. In this build's final database 254 of the 970 endpoints behind input ports keep 30 ps or more of
hold slack at FF, against 663 in release 1.0.1's, and 716 have 10 to 30 ps, against 307::

    final FF bin 10 179
    final FF bin 20 537
    final FF bin 30 156

Not checked
-----------

No second build of aa06dfe was run, so its digests were not compared, and its views and record were not
committed, since main has moved on. The layout picture of this build is ``runs/023-layout.png``, drawn by
``make final-image``. The routing picture was not drawn.
