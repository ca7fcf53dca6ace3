The mended RTL routed, ECO unfinished
=====================================

Run 025 built the mended RTL of f294afb and was stopped in detailed route, with 2,573 violations left after
iteration 2. This run builds the same stage inputs again from an empty build folder and lets detailed route
end. Its ECO was still routing at the session's landing time, so the
run has no final database and no sign-off.

Build
-----

A clean clone of 79dd27b in ``/var/cache/orthez_mcd/b1``, with ``build`` a link to an empty folder, ran ``make
final views final-image`` at the default eight threads from 16:23. Its stage inputs are those of f294afb, since
the commits between change only the bench and the documents. Beside it ran five Verilator compiles and the
bench and mutant runs of the reply order part until 17:30, a second build (below) at eight threads from 17:28,
at the lowest priority from 18:22 and held stopped from 19:03, and CI at the lowest priority from 19:34 to
20:01. Each stage's wall time and peak memory, from ``logs/*.time``:

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - run 025
     - run 023
   * - synthesis, floorplan, grid, placement
     - 882 s, 1.1 GB
     - 953 s, 1.1 GB
     - 368 s, 1.1 GB
   * - clock tree, with its reports
     - 626 s, 1.9 GB
     - 619 s, 1.9 GB
     - 352 s, 2.0 GB
   * - global route
     - 3,706 s, 3.3 GB
     - 3,577 s, 3.3 GB
     - 1,360 s, 3.3 GB
   * - detailed route
     - 8,040 s, 31.9 GB
     - stopped after 6,300 s
     - 3,255 s, 33.6 GB
   * - extraction and the ECO's rounds with their extractions
     - from 20:06, not ended at the landing time
     - −
     - 2,630 s, 32.1 GB
   * - final database, GDS, reports, views, picture
     - −
     - −
     - 439 s, 2.1 GB

Placement, the clock tree and global route printed run 025's lines, and their databases through the clock tree
have the digests of the second build's. Global route took most of its hour in setup repair. Its first line
reads the design before the slew repair, and the setup repair then began at -116.0 ps over 814 endpoints::

    grt: before repair, slow setup WNS -245.1 ps TNS -19301.5 ps hold WNS 11.7 ps, fast setup WNS -166.2 ps TNS -166.2 ps hold WNS -23.9 ps
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -115.967 |    -6173.5 |   -11261.4 |    814 | counter_values\[117\]$_SDFFE_PP0P_/D
          97* |       0 |      90 |        2 |      0 |     4 |    +0.0% |  -20.805 |    -2045.4 |    -2824.3 |    814 | u_payload_path.u_context.slot_length\[2\]\[2\]$_DFFE_PP_/D
         698* |       2 |     357 |       18 |      0 |    16 |    +0.0% |  -12.048 |     -848.3 |     -132.4 |    814 | u_payload_path.u_copy_egress.reader_segment\[5\]$_DFF_P_/D
        1200* |       3 |     401 |       18 |      1 |    17 |    +0.0% |   -1.337 |     -793.3 |       -1.3 |    814 | u_payload_path.first_free_segment...
    grt: after repair, slow setup WNS 10.3 ps TNS 0.0 ps hold WNS 26.9 ps, fast setup WNS 110.8 ps TNS 0.0 ps hold WNS 10.6 ps

The repair had the worst slack within 21 ps of zero by its iteration 97 and then spent about 1,100 iterations
on the last 20 ps, ending at its cap of 1,200 and a short last pass. The worst endpoints sit in the payload
buffer manager, the packet context and copy egress (``first_free_segment``, ``available_less``,
``slot_length``, ``reader_segment``, ``counter_values``) and at the member path's ``read_good``. Run 023's
record gives no repair figures to set against these, and why the mended RTL's repair takes so much longer
was not traced. Both this run and run 025 shared the
machine during global route, so how much of the hour is the load's was not measured.

Detailed route ran pin access in 8 min 37 s and seven iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - wall time
     - violations after it
   * - 0
     - 35 min 18 s
     - 26,065
   * - 1
     - 37 min 48 s
     - 4,013
   * - 2
     - 27 min 47 s
     - 2,573
   * - 3
     - 12 min 11 s
     - 100
   * - 4
     - 1 min 59 s
     - 19
   * - 5
     - 27 s
     - 19
   * - 6
     - 8 min 9 s
     - 0

The first three iterations repeat run 025's counts and nearly its times, so run 025 was stopped some minutes
before its iteration 3 would have ended. After iteration 2 most of the markers were end-of-line keep-outs on M2
(774) and metal spacing on M3 (379) and M6 (189). Where they crowd was not mapped, and why this layout needs
more than twice run 023's detailed route time was not traced.

``runs/026-layout.png`` is the picture of the routed database, drawn by ``make final-image IMAGE_STAGE=route``
at two threads. It shows the macros, the cells, the feedthrough's two register stages and the pins.

ECO
---

The ECO started from the extracted routed database at 20:06. Its first round changed only threshold voltages
on the clock tree, and its second repaired hold::

    eco: round 1, start, slow setup WNS -26.5 ps TNS -231.7 ps hold WNS 7.6 ps, fast setup WNS 166.6 ps TNS 0.0 ps hold WNS -1.7 ps, 2 nets over the slew limit
    eco: round 2, 3 tree buffers for SRAMs, 0 buffers for slew, 996 delay cells for hold, 2339 nets changed

The changed-net route of round 2 stopped after 943 s at a pin without access point::

    [ERROR DRT-1231] Pin u_replication.u_fanout_expander.u_packet_queue.g_slot\[2\].slot_record\[105\]$_DFF_P_/SE does not have access point

The ECO retried the route with that pin's net as well, as it is scripted to. The retry stopped after 2,075 s
at another pin, and the second and last retry started at 21:11 and was still running when this record
landed::

    [ERROR DRT-1231] Pin u_replication.u_counters.g_counter\[6\].high_next\[9\]$_DFF_P_/SE does not have access point

Both stops are at the scan enable pin of an ``SDFHx1_ASAP7_75t_L`` flop whose net the ECO did not change
(``net15796`` with 46 pins and ``net16117`` with 35, neither in ``reports/eco_changed_2.txt``), and neither
flop was among the ECO's edits. Release 1.0.1's builds stopped at a scan input pin of the same kind of flop.

Routed figures before the ECO
-----------------------------

Two figures that the documents lacked were read on the routed database with its extracted parasitics, in
sessions of their own outside the flow, one corner a session. Paths to or from the SRAMs rest on their
typical-only models, so the member path below is an estimate.

With the shift mode's constraints, the paths from ``scan_en`` read:

.. list-table::
   :header-rows: 1

   * - check
     - worst endpoint
     - slack
   * - setup, SS, ``core_clk``
     - ``u_replication.u_copy_queue.g_entry[4].u_gate.u_cell_clone4/SE``
     - +4,570.9 ps
   * - setup, SS, ``fab_clk``
     - ``wqe_req_data[24]$_DFF_P_/SE``
     - +4,962.5 ps
   * - hold, FF, ``core_clk``
     - ``u_payload_path.capture_header[58]$_DFF_P_/SE``
     - +94.1 ps
   * - hold, FF, ``fab_clk``
     - ``u_replication.u_wqe_fifo.read_binary[2]$_SDFFE_PP0P_/SE``
     - +213.2 ps

With the functional constraints at SS, the worst path from a member bank runs to the capture register's good
bit through the bank select, the waiting write's select and the parity tree::

                      368.3  368.3   clock network delay (propagated)
         1    1.0    7.3  239.8  608.1 v u_replication.u_member_list.g_bank[1].u_bank.u_macro/rd_out[7] (fakeram7_256x34)
                                1145.5   data arrival time
                      302.3 1211.3   clock network delay (propagated)
                                  20.1   slack (MET)

It takes 777 ps from the macro's clock pin, of which 240 ps is the macro's clock to output, and its capture
register's clock arrives 66 ps before the macro's.

Second build
------------

A clean clone of 58de8f2, which differs from 79dd27b only in the bench and the verification document, ran
``make signoff SIGNOFF_FLAGS=--record`` from another empty build folder from 17:28, so that it could be the
release build. Its router session was held stopped from 19:03, since two detailed routes do not fit in the
machine's 47 GB, and it was ended at 19:13, when this build's detailed route showed that the second could not
end and be signed off within the session. ``make digests`` gave equal digests for ``synth.v`` and every
database through ``cts.odb``. The two ``grt.odb`` differ, as the two builds of release 1.0.1 did from global
route on (run 020).

What this run leaves open
-------------------------

- The ECO had not ended at the landing time, so there is no final database, GDS, views, sign-off or own check
  of the mended RTL. The routed figures above were read outside the flow and the sign-off.
- Why global route's setup repair and detailed route take two to three times run 023's time was not traced.
- DRT-1231 stopped the ECO's changed-net route of round 2 twice, at scan enable pins of flops that the ECO did
  not touch. Its cause is not found.
- The second build was stopped, so the repeatability of the stages from global route on was not judged for
  the mended RTL.
