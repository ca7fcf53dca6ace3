Global route: no overflow, and hold repair without the HB cells
===============================================================

Global route (``flow/grt.tcl``) was run twice on the clock tree of run 006, run 2, at six threads, with the
command of ``make grt``::

    FLOW_BUILD=/var/cache/orthez_mcd/build_route FLOW_THREADS=6 sh flow/run.sh grt openroad ... flow/grt.tcl

Signals were routed on M2 to M7 and the clock on M4 to M7, with the platform's adjustment of 0.25 on every
layer. The route needed twelve of its extra iterations and then left no overflow, with the most demand on
M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              740832        240691           32.49%             0 /  0 /  0
    M3             1012707        411755           40.66%             0 /  0 /  0
    M4              783086        212789           27.17%             0 /  0 /  0
    M5              874570        196200           22.43%             0 /  0 /  0
    M6              749140        166460           22.22%             0 /  0 /  0
    M7              756324         78774           10.42%             0 /  0 /  0
    Total          4916659       1306669           26.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 900478 um

No congestion report was written, since no gcell was over its capacity, so the map gave no reason to move
an adjustment, and none was changed. With 41% on M3 and 10% on M7 there is room to lower the upper layers'
reserve if a later netlist needs it. Global route itself took under three minutes, and pin access about six.

On the router's parasitics, timing before repair was much worse than the tree's placement estimate had
shown, at both corners::

    grt: before repair, slow setup WNS -151.4 ps TNS -29705.2 ps hold WNS -151.1 ps, fast setup WNS 122.4 ps TNS 0.0 ps hold WNS -174.7 ps

Setup repair brought the slow corner to +3.4 ps, mostly by threshold voltage (327 of 395 resized cells). In
the first run, hold repair then used the HB delay cells, as after the tree, and reached its margin with 1,005
cells, but setup fell back to −115.6 ps. In the second run hold repair used ``BUFx2`` alone, reached the same
margin with 1,421 buffers, and left only nine setup endpoints failing, which a second setup pass mended::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    grt: after repair, slow setup WNS 4.0 ps TNS 0.0 ps hold WNS 19.1 ps, fast setup WNS 211.9 ps TNS 0.0 ps hold WNS 1.2 ps

.. list-table::
   :header-rows: 1

   * - figure, after repair, global-route parasitics
     - run 1, HB cells for hold
     - run 2, BUFx2 for hold, setup again
   * - setup WNS, TNS, slow
     - −115.6 ps, −18,757.4 ps
     - +4.0 ps, 0
   * - setup WNS, fast
     - +212.4 ps
     - +211.9 ps
   * - hold WNS, slow
     - +19.1 ps
     - +19.1 ps
   * - hold WNS, fast
     - +13.1 ps
     - +1.2 ps
   * - hold cells inserted
     - 1,005
     - 1,421
   * - overflow
     - 0
     - 0
   * - SLVT share
     - 3.1% (2,538 of 80,600)
     - 3.1% (2,538 of 81,012)
   * - instances, utilization
     - 86,393, 60.3%
     - 86,805, 60.3%

The HB cells give the most delay for their area at the fast corner, where hold binds, but up to 176 ps at the
slow corner, and the repair put them on nets whose other loads are setup-critical behind the skew of run
006. The flow therefore uses them only after the tree, where plain buffers could not reach the misses, and
plain buffers after global route. Hold at the fast corner ends 1.2 ps over zero, inside the 15 ps margin,
because the last setup pass took back part of it.

The route stage judges overflow from the first congestion table in the log only; the incremental routes
after each repair print none, so their overflow was not checked. Every figure on a path to or from an SRAM
rests on its typical-only model and is an estimate.
