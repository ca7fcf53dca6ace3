Release 1.0.1: the ECO's targets, the port budgets' reference pin and the release build
=========================================================================================

Run 016 ended with a candidate ECO running in the folder of its stopped release build (a clean clone of
8db720b, rerun with 6bce12a's ECO). This run reads how that candidate ended, corrects two faults that it
showed, and builds release 1.0.1 from an empty folder.

The candidate ended short of the release's setup
------------------------------------------------

The candidate's first routing session stopped with DRT-1231 at a scan pin, as run 016 records. The retry,
with that pin's net unrouted too, routed 1,116 nets with no marker in 1,864 s at a 33.1 GB peak. Round 2
then began at +6.1 ps of setup at SS and found nothing to repair, because the rounds stopped at zero slack::

    eco: round 2, start, slow setup WNS 6.1 ps TNS 0.0 ps hold WNS 34.1 ps, fast setup WNS 208.2 ps TNS 0.0 ps hold WNS 8.5 ps, 0 nets over the slew limit
    eco: round 2, nothing to repair

The rounds now aim at the release's slack, 15 ps of setup and 5 ps of hold (69a6bad). Run again on the
candidate's databases with that change, round 2 became a threshold-voltage round, and round 3 found nothing
left::

    eco: round 2, 37 cells to a faster threshold voltage for setup, 1 to a slower one for hold, nothing routed
    eco: round 3, start, slow setup WNS 20.5 ps TNS 0.0 ps hold WNS 34.1 ps, fast setup WNS 208.2 ps TNS 0.0 ps hold WNS 7.6 ps, 0 nets over the slew limit
    eco: round 3, nothing to repair

The same commit gives a failed round a first fallback that replays the edits as the normal session does,
destroys the wire of every signal net, keeps the guides of the incremental global route and runs the
detailed router. Only when that fails does the round route every net from a new global route, the fallback
that lost 75 ps in run 016.

A port budget's reference pin was chosen without parasitics
------------------------------------------------------------

The candidate's final database, with its views built by the flow's own scripts, was given to ``signoff run``
as a forecast (``--out build/signoff/cand``, not a release run). Setup at SS read +20.5 ps, as the ECO had.
Hold at FF did not::

    FAIL  slack        40 of 42 items passed, 946 s
            fail hold/func/FF: -0.001296 ns (at least 0), scan_in[9] to u_payload_path.in_data[221]$_DFF_P_/SI; 3 of 33728 endpoints miss, by 0.001612 ns in all

The ECO had read this endpoint at +29.3 ps. Each port budget's input delay counts from a reference pin, the
register nearest the clock's mean arrival when the constraints are read, and the pin stays fixed after that.
The ECO read the constraints before the extracted parasitics, so it chose its register on a clock tree
without wires. Three OpenROAD sessions on the candidate's ``final.odb`` and ``final.spef`` gave:

.. list-table::
   :header-rows: 1

   * - session
     - reference pin of ``core_clk``
     - hold at ``in_data[221]/SI``, FF
   * - both corners, constraints before the SPEF (the ECO as it was)
     - ``u_table.u_engine.captured[159]``
     - +29.3 ps
   * - both corners, SPEF before the constraints
     - ``u_payload_path.u_copy_egress.entry[12]``
     - −2.7 ps
   * - FF only, SPEF before the constraints (as sign-off reads)
     - ``u_replication.u_copy_queue.entries[1915]``
     - −1.3 ps, sign-off's figure

The ECO, the final reports, the views and ``make check-clocks`` now read the parasitics first (920b1ca). With
both corners loaded the ECO's register is chosen over both corners at once, which reads this endpoint
1.4 ps worse than sign-off, the safe side. Rerun on the candidate's routed database, round 1 started at
+1.0 ps of hold at FF instead of +7.7 ps and placed 608 delay cells instead of 367, most of them on the
ingress and feedthrough inputs.

A fourth session, FF only with the constraints first, chose ``u_payload_path.data_end_need[0]`` and read
+14.9 ps, so one corner alone does not make the order safe. The constraint views of release 1.0 and of the
candidate, both written at SS with the constraints first, still named the same registers as sign-off's SS
run. That was not traced, and the views now read the SPEF first as well.

The release build
-----------------

A clean clone of 920b1ca in ``/work/rel101``, with ``build`` a link to an empty folder under
``/var/cache/orthez_mcd``, ran ``make signoff SIGNOFF_FLAGS=--record`` at the default eight threads. An
earlier build of 69a6bad was stopped in global route once the reference pin fault was found.

The build repeated the candidate of run 016 wherever both had run the same scripts. ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``place.odb`` and ``cts.odb`` were equal byte for byte. The global route and
detailed route logs were equal apart from their times, and the two ``route.spef`` differed only in their
``*DATE`` line. ``grt.odb`` and ``route.odb`` differed in one stored count (4,601 against 4,600 entries of
one table, 20 bytes), as the two global route databases of run 016 did. The table was not traced.

The ECO took the path that the candidate had taken with the corrected scripts. Round 1's router stopped with
DRT-1231 at the same pin, ``u_table.u_engine.status_decided[1]/SI``, and the retry routed clean::

    eco: round 1, start, slow setup WNS -12.7 ps TNS -201.6 ps hold WNS 23.5 ps, fast setup WNS 226.9 ps TNS 0.0 ps hold WNS 1.0 ps, 5 nets over the slew limit
    eco: round 1, 9 tree buffers for port registers, 0 port registers moved, 1 tree buffers for SRAMs, 0 buffers for slew, 608 delay cells for hold, 1580 nets changed
    eco: round 1, 1581 nets routed again, 0 router markers
    eco: round 2, start, slow setup WNS 6.6 ps TNS 0.0 ps hold WNS 30.4 ps, fast setup WNS 224.2 ps TNS 0.0 ps hold WNS 5.2 ps, 0 nets over the slew limit
    eco: round 2, 37 cells to a faster threshold voltage for setup, 4 to a slower one for hold, nothing routed
    eco: round 3, start, slow setup WNS 20.5 ps TNS 0.0 ps hold WNS 30.4 ps, fast setup WNS 224.2 ps TNS 0.0 ps hold WNS 7.6 ps, 0 nets over the slew limit
    eco: round 3, nothing to repair

Neither fallback ran, so the first fallback, which routes every signal net on the replayed guides, has not
been exercised on this design.

.. list-table:: Stage times of the release build, from ``logs/STAGE.time``
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 66 s
     - 0.6 GB
   * - floorplan and power grid
     - 63 s
     - 1.1 GB
   * - placement
     - 470 s
     - 1.1 GB
   * - clock tree, with its two reports
     - 560 s
     - 2.0 GB
   * - global route
     - 2,643 s
     - 3.4 GB
   * - detailed route and extraction
     - 3,836 s
     - 32.4 GB
   * - ECO round 1, repair
     - 249 s
     - 3.5 GB
   * - ECO round 1, routing stopped by DRT-1231
     - 1,878 s
     - 32.6 GB
   * - ECO round 1, routing retried
     - 1,745 s
     - 32.3 GB
   * - ECO rounds 2 and 3 with their extractions
     - 416 s
     - 3.2 GB

Sign-off of the release build
-----------------------------

The build reached GDS and every view, and ``signoff run`` failed in two groups::

    FAIL  rebuilt      2 of 7 items passed, 2 s
    FAIL  clocks       15 of 16 items passed, 2156 s
            fail port_skew/func/SS/core_clk: 0.050273 ns (at most 0.04545), m_axis_tdata[209]$_DFF_P_/CLK at 0.4174, mean 0.3672; 111 of 1871 port registers over
    SIGNOFF FAIL orthez_mcd (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the clone held release 1.0's views. This build's views are committed with this
record, so that views/ at main matches what main builds. The clock check of the project's own failed with
the port registers::

    core_clk slow: 15351 registers, insertion 327 to 452 ps, mean 394 ps, skew 125 ps, 13 SRAMs 354 to 410 ps, 1866 port registers -53 to +54 ps about their mean 395 ps (extracted)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 015)
     - this build
   * - setup WNS at SS
     - +20.1 ps
     - +20.5 ps
   * - hold WNS at FF, both modes
     - +10.5 ps
     - +7.6 ps
   * - port registers from sign-off's mean at SS
     - 35.1 ps, none over
     - 50.3 ps, 111 of 1,871 over 45.5 ps
   * - core_clk insertion and skew at SS (``make check-clocks``)
     - 310 to 392 ps, 83 ps
     - 327 to 452 ps, 125 ps
   * - SLVT share
     - 1.4%
     - 1.5%
   * - power at the workload (an estimate)
     - 96.5 mW
     - 96.4 mW

Both builds start from a clock tree stage that printed the same figures, 312 to 442 ps of insertion and
130 ps of skew. Release 1.0's global route then ran from other cell orientations, and its later stages
brought the skew to 83 ps. This build kept it at 125 ps. Round 1's clock corrections placed 9 tree buffers
for early port registers and moved no late one, because the ECO measures port registers about their own
mean (389 ps at the start of round 1) and found none more than 34 ps late. Sign-off measures them about its
mean of the clock, 367 ps at SS, by which 111 are late. The two means were not reconciled in this run, and
the cause of the 27 ps between them is not found. The candidate of run 016 would have shown the same, but
its sign-off forecast was stopped before its clock group ran.

Every other group passed, among them slack, electrical, drc, lvs, routing, ir, power, bench, coverage and
mutants. The project's scan shift, four-state reset, SLVT and floorplan checks passed on the final
database, and ``make check-views`` passed.

What did not run
----------------

No ``--release`` run was made and no tag was set, since the build is not signed off. No second build of
the corrected flow reached the ECO, so the repeatability of the ECO, the GDS, the netlist and the SPEF
between builds is not shown. The digests in the README are the first build's. The ECO's first fallback did
not run. The candidate's sign-off forecast was stopped by hand in its last groups (sdc, exceptions, clocks,
constrained and routing), which is why its clock miss was not seen before this build started.
