A build of the mended RTL, stopped in detailed route
=====================================================

Commit f294afb mends three faults of the RTL: a stash retry that always took entry 0, a member write that a
walk could read before it landed, and a reply that could leave before the copies of a packet looked up before
its command. Commit 66655ba times ``scan_en`` in shift mode. This run builds f294afb once, to lay out the
mended RTL for a full sign-off. It did not reach sign-off: detailed route was stopped in its iteration 3,
since the flow could no longer end and be signed off before the session's landing time.

scan_en in shift mode
---------------------

Before the build, the shift mode's constraints were read without the case analysis on ``scan_en`` on a clock
tree database of 33a68ac, in a session of the project's own with placement estimates (a clean clone in
``/var/cache/orthez_mcd/probe``, ``make cts`` at eight threads). The delay of ``scan_en`` against ``core_clk``
also launched paths to the ``fab_clk`` flops, which took the crossings' 909 ps bound::

    Endpoint: u_replication.u_wqe_fifo.write_gray_delayed[0]$_SDFF_PP0_ ... -3817.1   slack (VIOLATED)

Those paths are now bounded to one period of the clock that they reach. A false path in their place failed
the sign-off's early run (``fail crossings/shift: core_clk to fab_clk: no bound on the paths to ...``), since a
crossing must keep a bound. With the bounds, the early sign-off of the placed database passed every group, and
the paths from ``scan_en`` read:

.. list-table::
   :header-rows: 1

   * - check
     - worst endpoint
     - slack
   * - setup, SS, ``core_clk``
     - ``u_payload_path.u_aligner.u_row_gate.u_cell_clone33/SE``
     - +4,637.0 ps
   * - setup, SS, ``fab_clk``
     - ``u_replication.u_wqe_fifo.write_gray_delayed[0]$_SDFF_PP0_/SE``
     - +4,881.9 ps
   * - hold, FF, ``core_clk``
     - ``u_payload_path.ready$_SDFF_PP0_/SE``
     - +113.8 ps
   * - hold, FF, ``fab_clk``
     - ``u_replication.u_wqe_fifo.u_core_ack_sync.first$_DFF_P_/SE``
     - +272.8 ps

The ``scan_en`` tree takes about 866 ps at SS to its farthest scan enable. These figures rest on placement
estimates and were not read on a routed database.

Build
-----

A clean clone of f294afb in ``/var/cache/orthez_mcd/rel``, with ``build`` a link to an empty folder, ran
``make final views final-image`` at the default eight threads from 10:42. Beside it ran the bench, coverage and
mutant runs of the RTL and bench work at up to four threads, and from 13:45 one CI run. Each stage's wall time
and peak memory, from ``logs/*.time`` and the router's log, against run 023's build of aa06dfe:

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - run 023
   * - synthesis, floorplan, grid, placement
     - 953 s, 1.1 GB
     - 368 s, 1.1 GB
   * - clock tree, with its reports
     - 619 s, 1.9 GB
     - 352 s, 2.0 GB
   * - global route
     - 3,577 s, 3.3 GB
     - 1,360 s, 3.3 GB
   * - detailed route
     - stopped after 6,300 s, 30.8 GB
     - 3,255 s, 33.6 GB

Synthesis gave 62,969 cells and 15,436 flops, against 62,768 and 15,429 for 33a68ac. Placement and the
clock tree stage read as before::

    place: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 19.1 ps, 74057 instances, utilization 55.1%
    cts slow: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 11.2 ps, ... core_clk insertion 316 to 456 ps, skew 140 ps
    cts fast: setup WNS 172.6 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -55.4 ps, ...

Global route left no overflow (28.49% of the resources in use). Its setup repair took 1,200 moves to clear
814 endpoints and most of the stage's time::

    grt: before repair, slow setup WNS -245.1 ps TNS -19301.5 ps hold WNS 11.7 ps, fast setup WNS -166.2 ps TNS -166.2 ps hold WNS -23.9 ps
    grt: after repair, slow setup WNS 10.3 ps TNS 0.0 ps hold WNS 26.9 ps, fast setup WNS 110.8 ps TNS 0.0 ps hold WNS 10.6 ps
    grt: 76595 logic cells, LVT 22559, RVT 52348, SLVT 1688, SLVT share 2.2% (limit 32%)

``make classify CLASSIFY_STAGE=grt`` counted 4,838 hold buffers and 33 delay cells after global route, against
4,722 hold and delay cells and 75,716 logic cells in run 022's global route of 788f43f.

Detailed route ran its pin access in 6 min 53 s and then:

.. list-table::
   :header-rows: 1

   * - iteration
     - wall time
     - violations after it
   * - 0
     - 32 min 21 s
     - 26,065
   * - 1
     - 40 min 9 s
     - 4,013
   * - 2
     - 26 min 30 s
     - 2,573

It was stopped at 13:55 in iteration 3.

What this run leaves open
-------------------------

- The mended RTL has no routed database, no ECO, no final database and no sign-off. The three faults are mended
  in the RTL and shown by the bench only.
- Why global route's setup repair and detailed route took two to three times run 023's time was not traced.
  The machine was shared with bench and mutant runs throughout, but the first detailed route iteration also
  left 26,065 violations, and run 023's record gives no count to set against it. The cause of the
  fast-corner setup miss of −166.2 ps before repair at global route, one endpoint, was not read.
- The ``scan_en`` figures above come from placement estimates on 33a68ac's clock tree database, not from a
  routed sign-off of the mended RTL.
