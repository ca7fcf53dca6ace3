First full flow of the corrected RTL
====================================

This run takes the RTL of commit a05fc32, with the command queue corrected, through the whole flow in
``build/orthez_mcd`` with ``make final views FLOW_THREADS=8``. Some stages ran twice as the scripts were
mended, and each rerun started from the database of the stage before. The figures are at the slow corner for
setup and at the worse corner for hold unless a line says otherwise.

Synthesis to clock tree
-----------------------

Synthesis gave 61,883 cells with 15,429 flops, 835 more cells than run 007, from how the flat design was
mapped after the two small RTL changes. Placement met the clock with ideal clocks::

    place: setup WNS 14.1 ps, TNS 0.0 ps, hold WNS -0.3 ps, 72930 instances, utilization 54.9%
    place: 66871 logic cells, LVT 18659, RVT 47727, SLVT 485, SLVT share 0.7% (limit 32%)

The clock tree stage (run 010's design, with copies of at most 16 flops within a 12 um box) cloned the 83
gates into 1,642 copies and repaired both corners::

    cts: before repair, setup WNS -262.3 ps, TNS -87971.4 ps, hold WNS -66.1 ps
    cts: after repair, setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 11.3 ps, both corners
    cts: 77457 logic cells, LVT 21072, RVT 55477, SLVT 908, SLVT share 1.2% (limit 32%)

Hold repair inserted 7,772 buffers for 4,147 endpoints. ``make check-clocks`` on the tree, with placement
estimates, read::

    pass  clocks         core_clk slow: 15351 registers, insertion 366 to 476 ps, mean 409 ps, skew 109 ps, 13 SRAMs 399 to 458 ps, 1869 port registers -35 to +60 ps about their mean 410 ps
    pass  clocks         fab_clk slow: 78 registers, insertion 102 to 108 ps, mean 105 ps, skew 6 ps, 56 port registers -4 to +2 ps about their mean 106 ps

The worst clock-pin slew at the typical corner was 59.1 ps, under the 60 ps limit, with no pin over it.

Global route
------------

Global route left no overflow at 27.9% of the tracks, with the denser M8 grid::

    Total          5079200       1418300           27.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 980618 um
    grt: before repair, slow setup WNS -222.2 ps TNS -17296.5 ps hold WNS -27.4 ps, fast setup WNS 170.4 ps TNS 0.0 ps hold WNS -76.0 ps

The first attempt capped hold repair with ``-max_iterations 3000``, and ran at about ten moves in 20 seconds;
it was stopped after 170 moves, with the worst endpoint unchanged at −79 ps. A cap of 300 did not stop the
repair either, which went on past 650 moves, but TNS kept falling and it ended by itself. The delay cells
then went in at 469 endpoints over six rounds, and 32 endpoints were left where setup had less than 60 ps
of room::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 669 hold buffers.
    grt: 469 delay cells where hold repair stopped
    grt: after repair, slow setup WNS -45.8 ps TNS -748.4 ps hold WNS 25.6 ps, fast setup WNS 106.5 ps TNS 0.0 ps hold WNS -37.3 ps
    grt: 86919 instances, utilization 58.8%

The endpoints left are in the copy egress and the counters at the east edge, where hold fails and setup has
no room, so no data-path delay mends them. Their capture clock comes through one leaf of the tree's gate
level, ``clkbuf_leaf_121_core_clk``, whose driver stands west of the payload macros at (185, 15) um while the
leaf and its ten gate copies sit at the east edge near x = 277 um. On global-route parasitics that leaf took
157 ps at the fast corner, where its neighbours take about 29.

Detailed route
--------------

The first detailed route converged in 46 minutes at eight threads, peaking at 30.4 GB::

    [INFO DRT-0199]   Number of violations = 25520.        (iteration 0)
    [INFO DRT-0199]   Number of violations = 19.           (iteration 5)
    [INFO DRT-0199]   Number of violations = 0.            (iteration 6)
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

The fill that followed in the same stage stopped it, because only the LVT fill cells were listed and each
threshold voltage needs fill of its own flavour beside its cells. The routed database was not saved, so the
route ran again. The route stage now saves its database straight after routing, and the ECO stage places
fill of all three flavours (commit 6b1438a).

The second detailed route, with the fill moved out of the stage, repeated the first to the marker and saved
its database (46 minutes, 828,875 um of wire, 906,916 vias, no router violation, no antenna violation).

ECO and final database
----------------------

The routed database, extracted in a session of its own and read once per corner, timed as follows::

    slow setup -45.6 ps, TNS -853.6 ps, hold +24.9 ps; fast setup +80.2 ps, hold -40.3 ps

The first ECO attempt stopped at its setup repair with RSZ-0089, since the session had no wire estimate for new
buffers. Its summary also printed −882 ps of setup at the slow corner, which was first put down to
extraction in the same session (commit c93623a) and then found to be the scan enable's own paths, read with
the enable free (commit 3b7c63d). The second attempt resized 25 cells for setup and placed delay cells at
the hold endpoints with setup room, but its incremental detailed route walked the whole die at about ten
minutes an iteration, with 582 markers after the first, and it was stopped after 25 minutes for the time
left in the session. No ECO result is in this run.

The final database of this run is therefore the routed database with fill, made in a scratch build folder by
the ECO stage's fill-only commands, followed by the commands of ``make final views`` at four threads::

    final: 80860 logic cells, LVT 21484, RVT 57969, SLVT 1407, SLVT share 1.7% (limit 32%)
    final slow: setup WNS -45.6 ps, TNS -867.9 ps, hold WNS 12.2 ps, TNS 0.0 ps, hold WNS with scan_en free 12.2 ps, core_clk insertion 298 to 578 ps, skew 281 ps, fab_clk insertion 83 to 103 ps, skew 19 ps (extracted)
    final fast: setup WNS 66.6 ps, TNS 0.0 ps, hold WNS -40.3 ps, TNS -284.1 ps, hold WNS with scan_en free -40.3 ps, core_clk insertion 182 to 403 ps, skew 221 ps, fab_clk insertion 48 to 59 ps, skew 11 ps (extracted)

``make check-clocks`` on the final database, with the extracted parasitics, fails the clock plan::

    FAIL  clocks         core_clk slow: 15351 registers, insertion 341 to 578 ps, mean 396 ps, skew 237 ps, 13 SRAMs 368 to 436 ps, 1869 port registers -44 to +177 ps about their mean 397 ps
    pass  clocks         fab_clk slow: 78 registers, insertion 97 to 103 ps, mean 100 ps, skew 6 ps, 56 port registers -4 to +2 ps about their mean 100 ps

The late registers are those of the gate level's branch to the east edge named above, whose routed wire
from west of the payload macros is longer than the tree builder's estimate. The scan shift simulation passed
on the final database (16 chains, 256 of 256 bits back on each), and the SLVT share is 1.7%.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final
   * - setup WNS, TNS, slow
     - +14.1 ps, 0
     - +10.1 ps, 0
     - −45.8 ps, −748.4 ps
     - −45.6 ps, −867.9 ps
   * - hold WNS, worse corner
     - −0.3 ps (ideal clocks)
     - +11.3 ps
     - −37.3 ps
     - −40.3 ps (fast)
   * - logic cells
     - 66,871
     - 77,457
     - 80,860
     - 80,860
   * - utilization
     - 54.9%
     - −
     - 58.8%
     - 58.8% before fill
   * - core_clk skew, slow (``make check-clocks``)
     - −
     - 109 ps
     - −
     - 237 ps

What was not run: the ECO to completion, and the four-state reset check passes on neither netlist (listed in
``signoff/pending``). Every figure on a path to or from an SRAM rests on its typical-only model and is an
estimate.

Sign-off
--------

``signoff run signoff/orthez_mcd.toml -j 10 --record`` ran on this final database, GDS and synthesized
netlist (``-D build`` naming the scratch folder) in 31 minutes, and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL orthez_mcd (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass; the final netlist is proved equal to the synthesized one and to the RTL
   * - bench, gatesim, coverage
     - pass; 24 gate-level runs, lines 99.1%, branches 97.8%
   * - placement, macros, grid, routing, DRC, LVS
     - pass; no router or deck marker
   * - power, IR
     - pass; 96.1 mW at the workload, 62.7 mW of it in the macros (an estimate), static drop 1.49%
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - setup −45.6 ps at SS (34 endpoints), an output budget −9.8 ps, hold −40.3 ps at FF (20 endpoints)
   * - clocks
     - port registers 166 ps from their mean at SS (bound 45.5 ps), three clock pins at 84.5 ps of slew at TT
   * - electrical
     - 287 pins over 320 ps of slew at SS, and four ``scan_in`` ports with no buffer
   * - mutants
     - 25 of 30 (bar 26), control logic 75%

Every miss stands in ``signoff/pending`` with its figure. The clock misses and most of the timing misses
come from one cause, the late branch of the gate-level tree to the east edge, which run 010 had already
shown at placement. The next step there is a clock trunk routed around the payload macros, or the egress
output registers taken off their clock gate so that the register tree clocks them. The ``scan_in`` ports lost
their buffers when the clock tree stage stitched the chains again to the port nets.
