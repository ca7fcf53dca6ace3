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
