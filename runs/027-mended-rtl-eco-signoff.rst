The mended RTL's ECO and sign-off
=================================

Run 026 routed the mended RTL of f294afb with no violation, and its ECO did not end in that session. This run
restarts the same build folder at the ECO, finds that the ECO's changed-net route keeps stopping at DRT-1231 on
scan enable pins, routes the scan enable nets again with the changed nets (f6af33a), and takes the block
through the ECO, the final database, the views and the full sign-off.

Build
-----

The clean clone of run 026 in ``/var/cache/orthez_mcd/b1``, whose ``build`` links to run 026's build folder,
was moved to a06b547 and ran ``make signoff`` at the default eight threads from 22:18. The commits since
79dd27b change only the bench and the documents, so every stamp through ``route.odb`` matched and the build
restarted at the ECO. A second clean clone of a06b547 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` from 22:17 as a release build. It was held stopped when it reached detailed route at
23:47, since two routing sessions do not fit in 47 GB, and it was ended there, since it could no longer end
within the session. Its databases through the clock tree have run 026's digests, and its ``grt.odb`` differs
from run 026's, as in runs 020 and 026. Its global route printed run 026's last line::

    grt: after repair, slow setup WNS 10.3 ps TNS 0.0 ps hold WNS 26.9 ps, fast setup WNS 110.8 ps TNS 0.0 ps hold WNS 10.6 ps

DRT-1231 at scan enable pins
----------------------------

Rounds 1 and 2 repaired as in run 026, and the sessions that route round 2's changed nets stopped where run
026's had, at nearly the same times::

    eco: round 2, 3 tree buffers for SRAMs, 0 buffers for slew, 996 delay cells for hold, 2339 nets changed
    [ERROR DRT-1231] Pin u_replication.u_fanout_expander.u_packet_queue.g_slot\[2\].slot_record\[105\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_replication.u_counters.g_counter\[6\].high_next\[9\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_table.u_commands.entry\[942\]$_DFF_P_/SE does not have access point
    eco: round 2, routing the changed nets failed (logs/eco_route_2_2.log), so every signal net is routed again on its guides

The three sessions took 949 s, 2,068 s and 3,981 s. The third had come through iteration 0 with 5,392
violations and iteration 1 with 300 and stopped in iteration 2. Pin access had found an access point for
every pin (``#stdCellPinNoAp = 0``), so the stops come later, when a worker rips up a net. Each of the three
pins is the scan enable of an ``SDFHx1_ASAP7_75t_L`` flop on a leaf net of the ``scan_en`` tree (35 to 46
pins, driven by a ``BUFx6f`` or ``BUFx5``). A probe script outside the repository read ``route.odb`` and
``eco_2_repaired.odb`` and found none of these nets among the 2,339 changed nets, and the cells within 1 um of
each flop in its own and the neighbouring rows the same in both databases. The net of each earlier stop was
routed from its guides in the next session and did not stop it again.

The first fallback, a detailed route of every signal net on its guides, began at 00:35. From run 026's
detailed route (8,040 s) it would have taken about two hours, which left no time for the sign-off, so the
build was stopped and the ECO's route changed instead. Since f6af33a the changed-net session also destroys the
wires of every net with a scan enable pin, so that these nets are routed from their guides as the stopped
nets were. The change touches only ``flow/eco_route.tcl``, so the build restarted at the ECO from 00:37.

.. list-table:: Round 2's routing sessions
   :header-rows: 1

   * - figure
     - a06b547, changed nets
     - f6af33a, changed and scan enable nets
   * - nets routed again
     - 2,339, then with one and two stopped nets
     - 3,130
   * - sessions
     - three, stopped by DRT-1231 after 949, 2,068 and 3,981 s
     - one, 4,973 s
   * - violations after each iteration
     - 5,392 and 300, then the stop
     - 13,224, 1,146, 565, 27, 5, 5, 0
   * - peak memory
     - 32.4 GB
     - 32.4 GB

ECO rounds
----------

Round 2 routed clean, and rounds 3 to 5 changed threshold voltages only::

    eco: round 2, 3130 nets routed again, 0 router markers
    eco: round 3, start, slow setup WNS -6.9 ps TNS -26.2 ps hold WNS 32.1 ps, fast setup WNS 185.5 ps TNS 0.0 ps hold WNS 9.2 ps, 0 nets over the slew limit
    eco: round 4, 64 cells to a faster threshold voltage for setup, 1 to a slower one for hold, nothing routed
    eco: round 5, start, slow setup WNS 20.1 ps TNS 0.0 ps hold WNS 32.1 ps, fast setup WNS 185.5 ps TNS 0.0 ps hold WNS 10.1 ps, 0 nets over the slew limit
    eco: round 5, nothing to repair

The ECO took 7,148 s, 4,973 s of it in round 2's route. The final reports read::

    final slow: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 31.7 ps, TNS 0.0 ps, hold WNS with scan_en free 31.7 ps, core_clk insertion 280 to 421 ps, skew 141 ps, fab_clk insertion 85 to 104 ps, skew 18 ps (extracted)
    final fast: setup WNS 184.4 ps, TNS 0.0 ps, hold WNS 11.4 ps, TNS 0.0 ps, hold WNS with scan_en free 11.4 ps, core_clk insertion 168 to 275 ps, skew 107 ps, fab_clk insertion 48 to 60 ps, skew 11 ps (extracted)

The final stage, the GDS, the reports, the six view sessions and the picture took 13 minutes. ``make
copy-views`` then gave new timing models and mode constraints, and the LEF and the feedthrough pin order
equal to release 1.0.1's. They were committed as b3417c9, which changes no stage input, and on that commit
over the same build folder ``make signoff SIGNOFF_FLAGS=--record`` ran from 02:52.

Sign-off
--------

The sign-off command passed every group and wrote runs/signoff.csv::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  slack        42 of 42 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 2432 s
    PASS  mutants      2 of 2 items passed, 2567 s
    PASS  clocks       16 of 16 items passed, 4462 s
    PASS  sdc          21 of 21 items passed, 4466 s
    SIGNOFF PASS orthez_mcd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock was not applicable, since the clone lies where no lock is beside it, and antenna, since the kit has no
antenna rules. Its figures are +20.1 ps of setup at SS, +132.5 ps at TT and +184.4 ps at FF, and +31.7 ps of
hold at SS, +20.2 ps at TT and +11.4 ps at FF in both modes. Power at the workload is 96.28 mW (an estimate)
and IR drop 0.92%. Lines and branches are covered at 100%, the mutants reach 93.3% over all and 85% in
control logic, and utilization is 58.4%. The timing audit at SS took over an hour in each mode, against 26
minutes for all of run 021's sign-off, and why was not traced, though ``scan_en`` is now free in shift mode.
The project's own checks of ``make signoff`` (scan shift, four-state reset, SLVT share, floorplan, clocks and
views) were still running at the landing time, so the mended RTL is not yet signed off by the project's rule.

Read outside the flow on ``final.odb`` with ``final.spef``, with the shift constraints, one corner a session,
by a probe script outside the repository, ``scan_en`` reads +4,559.0 ps of setup at SS (the test enable of a
copy queue clock gate) and +94.8 ps of hold at FF. ``make classify`` on the final database counts 77,700 logic
cells and 5,867 hold and delay cells, 996 of them from the ECO.

.. list-table:: The mended RTL before and after this run
   :header-rows: 1

   * - figure
     - run 026, routed
     - this run, final
   * - setup at SS
     - −26.5 ps
     - +20.1 ps
   * - hold at FF
     - −1.7 ps
     - +11.4 ps
   * - nets over the slew limit
     - 2
     - 0
   * - router markers
     - 0
     - 0
   * - logic cells
     - 76,595 after global route
     - 77,700
   * - sign-off
     - −
     - SIGNOFF PASS, own checks not ended

Unchecked
---------

- No own check of ``make signoff`` ended on this database, as above.
- The flow of f6af33a has run only from run 026's routed database. No build from an empty folder has run
  it, and the release build started in this run was ended at detailed route.
- The cause of DRT-1231 is not found. The change removes the stops seen here by routing the nets that they
  hit from their guides; a stop on another kind of net still costs a session.
- Routing the scan enable nets again took round 2's route from 5,392 to 13,224 violations after the first
  iteration, so every round with a route now routes 791 more nets. Whether a narrower set would serve was not
  tried.
