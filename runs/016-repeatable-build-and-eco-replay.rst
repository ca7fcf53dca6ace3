Repeatable clock tree stage and an ECO round that replays its repair
=====================================================================

A clean checkout of release 1.0 (commit 8813062), built by one ``make signoff`` in an empty build folder, did
not reach a final database. Its clock tree stage printed every figure of run 015, but global route started
from another route (setup WNS −182.3 ps at SS before repair, against −109.2 ps), and the ECO's first round
stopped inside ``repair_timing`` with the global router's incremental mode open::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``flow/eco.sh`` read the status ``repairing`` and exited without its fallback, so no GDS or view was built.
This run finds why the build did not repeat, makes the clock tree stage repeat, redesigns the ECO round so
that no failure leaves the stage without a defined continuation, and tries to build release 1.0.1.

Global route repeats from one clock tree database
-------------------------------------------------

``flow/grt.tcl`` was run twice side by side from run 015's ``cts.odb``, at eight threads, with a dump after
each step of every cell's name, master, place and orientation, every net's pins, the guides and the slack at
both corners. A third run went through global route with ``OMP_NUM_THREADS=4`` beside two other jobs, since
OpenROAD uses OpenMP. The second full run was stopped after the first setup repair to free memory. The dumps were equal at every
step that two runs reached, and the full run ended on run 015's figures.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF
     - runs equal
   * - pin access
     - +123.0 ps
     - −23.6 ps
     - 3 of 3
   * - global route
     - −109.2 ps
     - −21.5 ps
     - 3 of 3
   * - first slew repair, incremental route
     - −120.6 ps
     - −15.3 ps
     - 2 of 2
   * - second slew repair, incremental route
     - −165.2 ps
     - −15.3 ps
     - 2 of 2
   * - setup repair
     - +10.1 ps
     - −15.4 ps
     - 2 of 2
   * - every later step, to the last incremental route
     - +4.5 ps
     - −11.9 ps
     - 1 run, equal to run 015

The run's ``grt.odb`` holds the same cells, masters, places, orientations and nets as run 015's. The files
differ by 8 bytes, which were not traced. The probe's dumps also wrote the guides into files.

The clock tree stage does not repeat
------------------------------------

A clean clone of release 1.0 was built to the clock tree on this machine. ``synth.v``, ``floorplan.odb``,
``pdn.odb`` and ``place.odb`` were equal byte for byte to run 015's, and every line that the clock tree stage
printed was equal, but ``cts.odb`` was not. Both databases hold the same 84,106 cells at the same places and
the same 79,676 nets with the same pins. Six cells differ in orientation only::

    _065644_                                            INVx1_ASAP7_75t_R  141696,131760  R0    (run 015: MY)
    _095393_                                            INVx1_ASAP7_75t_R  141966,132030  R180  (run 015: MX)
    u_feedthrough.first_stage\[191\]$_DFF_P_           SDFHx1_ASAP7_75t_L 209034,138780  R0    (run 015: MY)
    u_feedthrough.first_stage\[198\]$_DFF_P_           SDFHx1_ASAP7_75t_L 209034,138240  MY    (run 015: R0)
    u_payload_path.u_manager.tag\[1\]\[8\]$_DFFE_PP_  SDFHx1_ASAP7_75t_L 140940,132840  R0    (run 015: MY)
    hold21601                                           BUFx2_ASAP7_75t_R  2268,7020      R0    (run 015: MY)

Each row fixes a cell's orientation up to a mirror about the vertical axis (R0 against MY, MX against R180),
and only ``optimize_mirroring`` makes that mirror. The stage ran it last, after the tree, the gate copies,
the chain order and the repairs. Run on the rebuilt ``cts.odb`` just read, the same command mirrored the
same 3,939 cells in four sessions, two at eight threads and two at one. A mirrored cell moves its pins, so global route takes other tracks from there on, which is what the clean
build of release 1.0 showed with the clock tree's figures unchanged. The clean build's own ``cts.odb`` is not
at hand, so that it differed in this way is inferred, not seen.

The fix runs the mirroring on a database just read: at the start of the clock tree stage, in place of the
end of the placement stage, and at the start of global route, in place of the end of the clock tree stage
(commit c57def1). Both places repeat in every session tried.

Two clean clones of the fixed flow were built side by side from empty build folders at eight threads, the
release build and a second one taken to global route only, since two detailed routes do not fit in memory
at once.

.. list-table:: Two builds of the fixed flow
   :header-rows: 1

   * - output
     - release build
     - second build
   * - ``synth.v``, ``place.odb``
     - 0880a8a3…, 20cb6723…
     - equal byte for byte
   * - ``cts.odb``
     - 531231e9…
     - equal byte for byte
   * - every line of the global route log
     - before repair −200.6 ps at SS, after repair +10.0 ps at SS and +5.0 ps at FF
     - equal
   * - ``grt.odb``
     - a91056f5…, 92,562,213 bytes
     - faf2ac0a…, 92,562,241 bytes

The two ``grt.odb`` hold the same cells, masters, places and orientations, the same nets and pins, the same
guides and the same number of preferred access points on every pin. They part at byte 42,962,139, where a
count of 4,600 stored entries in one stores 4,601 in the other, and the table was not traced. ``pin_access``
alone, on the release build's ``cts.odb`` just read, wrote equal databases in two sessions, and the detailed
router computes pin access again, so the difference may not reach the routed database. Whether
``route.odb`` and the later stages repeat is left to the second release build.

The setup stamp now holds the kit's files, the Yosys version and the OpenROAD binary, where it held only the
kit's path, so a build on a machine with another kit or tool starts again, and ``make digests`` writes the
SHA-256 of every stage's output, so that two builds can be compared stage by stage (commit 9654355). Each
stage also writes its wall time and peak memory to ``logs/STAGE.time`` (commit 529b1b0).

The ECO round
-------------

The repairing session of a round no longer opens the global router. It reads the round's database and
SPEF, repairs as before, legalizes the new and resized cells, and saves ``eco_N_repaired.odb`` with the list of
changed nets. A second session routes. It was tried on run 015's ``route.odb`` first in a form that read the
repaired database, opened the incremental mode and took each changed net's pins off and on again. The repair
gave run 015's first counts::

    [INFO RSZ-0034] Found 96 slew violations.
    [INFO RSZ-0038] Inserted 78 buffers in 95 nets.
    [INFO RSZ-0094] Found 180 endpoints with setup violations.
    eco: round 1, 1 tree buffers for port registers, 0 port registers moved, 1 tree buffers for SRAMs, 0 buffers for slew, 317 delay cells for hold, 955 nets changed

The detailed router then stopped where it had stopped twice in run 015, after its first pass over the die::

    [ERROR DRT-1231] Pin u_payload_path.u_copy_egress.g_row\[3\].row_q\[249\]$_DFF_P_/SE does not have access point

``flow/eco.sh`` ran the session again with that pin's net (``net15246``, a scan enable branch of 31 pins)
unrouted too, and the router went past the pin and ended with no marker. The new check on the routed
database then stopped the session::

    Error: eco_route.tcl, 86 eco_route: round 1: 398 nets have no wire, among them port_balance_net_026078 sram_clock_net_0 net26079 net26080 net26081

The 398 nets were the ones that the repair had made. Made before the incremental mode opened, they got no
guides, and the detailed router routes only nets with guides and counts no marker for the others. This is
the fault that left 97 nets open in run 015, which only LVS found. ``flow/eco.sh`` went on to its fallback,
which was stopped by hand to free memory for this run's other jobs.

The routing session now reads the round's starting database, opens the incremental mode and replays the
repair as plain database edits that the repairing session writes: 398 new nets, 398 new cells, 52 master
swaps, 3 moves and 1,349 connections for this round. The replayed database is compared net by net with the
repaired one before anything is routed (commit 8db720b).

On run 015's ``route.odb``, with the edits of the repair above and the scan enable branch of the first stop
listed as a stopped pin, the replay matched the repaired database, 956 nets were routed again and every net
had a wire::

    [INFO DRT-0199]   Number of violations = 3749.      (after the first pass, 13 min)
    [INFO DRT-0199]   Number of violations = 200.       (second pass, 13 min)
    [INFO DRT-0199]   Number of violations = 0.         (seventh pass)
    [INFO DRT-0267] cpu time = 03:10:47, elapsed time = 00:28:26, memory = 28657.16 (MB), peak = 31674.36 (MB)
    eco: round 1, 956 nets routed again, 0 router markers

The rest of the stage then ran as ``flow/eco.sh`` runs it, by hand in the scratch folder: extraction, a
threshold-voltage round and a round that found nothing to repair and placed the fill::

    eco: round 2, start, slow setup WNS -1.7 ps TNS -1.7 ps hold WNS 29.4 ps, fast setup WNS 174.9 ps TNS 0.0 ps hold WNS 8.9 ps, 0 nets over the slew limit
    eco: round 2, 59 cells to a faster threshold voltage for setup, 1 to a slower one for hold, nothing routed
    eco: round 3, start, slow setup WNS 20.1 ps TNS 0.0 ps hold WNS 29.4 ps, fast setup WNS 174.9 ps TNS 0.0 ps hold WNS 10.4 ps, 0 nets over the slew limit
    eco: round 3, nothing to repair

.. list-table:: Run 015's routed database through the ECO
   :header-rows: 1

   * - after round 1
     - setup WNS at SS
     - hold WNS at FF
     - routing time of round 1
   * - run 015, every net routed again from the incremental guides
     - −5.5 ps
     - +8.3 ps
     - 10 min to the stop, then 45 min
   * - this run, changed nets routed after the replay
     - −1.7 ps
     - +8.9 ps
     - 10 min to the stop, 15 min to the check that found the unwired nets, then 33 min
   * - either, after the threshold round
     - +20.1 ps
     - +10.5 ps (run 015), +10.4 ps (this run)
     - nothing routed

The databases of run 013 and 014 are no longer on this machine, so the round was run on run 015's alone
before the release build, which runs it on its own routed database.

Release build
-------------

The release build is a clean clone of commit 8db720b, with ``build`` a link to an empty folder under
``/var/cache``, built by one ``make signoff SIGNOFF_FLAGS=--record`` at eight threads, started at 06:38. The
second build of the table above ran beside it to global route. Detailed routing converged with no marker::

    route: 0 router violations, 87256 instances
    eco: round 1, start, slow setup WNS -12.7 ps TNS -201.6 ps hold WNS 23.5 ps, fast setup WNS 216.9 ps TNS 0.0 ps hold WNS 7.7 ps, 5 nets over the slew limit
    eco: round 1, 9 tree buffers for port registers, 0 port registers moved, 1 tree buffers for SRAMs, 0 buffers for slew, 367 delay cells for hold, 1115 nets changed

The routing session replayed the round's 2,735 edits and then stopped at its own check::

    Error: eco_route.tcl, 99 eco_route: round 1, the replayed edits do not give the repaired database

The two signature files hold the same 83,281 lines, one net each, and are equal once sorted. One line stands
in another place: the repair had removed one buffer and its net (``place14629``, ``net14628``), and the
database lists a net made after such a removal in another order than the repaired session did. The check
compared the files line by line, where it should compare them as sets, so it failed on a replay that was
right. ``flow/eco.sh`` went on to its fallback, as designed, and routed every net from a new global route.
The build was left to run so, since a rebuild from an empty folder with the check corrected would not
have finished within the session. The fallback's global route had no overflow, and its detailed route
converged with no marker in 50 minutes at a peak of 31.7 GB, but it lost far more setup than the round had
repaired for::

    eco: round 1, every net routed again, 0 router markers
    eco: round 2, start, slow setup WNS -55.5 ps TNS -375.7 ps hold WNS 33.3 ps, fast setup WNS 204.1 ps TNS 0.0 ps hold WNS -12.2 ps, 5 nets over the slew limit
    eco: round 2, 1 buffers for slew, 240 delay cells for hold, 981 nets changed

Round 2 removed two cells, its replay failed the same check, and the fallback started a second global route
of every net. Each further round would have taken about an hour and would have missed setup again, so the
build was stopped at 10:16, in round 2's fallback. No final database, GDS, view or sign-off came of it, and
release 1.0.1 was not made.

.. list-table:: Release build, stage by stage (``logs/STAGE.time``)
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 71 s
     - 0.6 GB
     - same ``synth.v`` as run 015
   * - floorplan, power grid
     - 12 s, 63 s
     - 0.6 GB, 1.1 GB
     - \
   * - placement
     - 551 s
     - 1.1 GB
     - setup +20.4 ps, hold +18.9 ps (ideal clocks)
   * - clock tree
     - 499 s
     - 2.0 GB
     - setup −4.8 ps at SS, hold −1.8 ps at FF (placement estimate)
   * - global route
     - 2,375 s
     - 3.4 GB
     - setup +10.0 ps at SS, hold +5.0 ps at FF, no overflow
   * - detailed route, extraction
     - 3,507 s, 40 s
     - 33.2 GB, 0.5 GB
     - 0 markers; setup −12.7 ps, hold +7.7 ps extracted
   * - ECO round 1: repair, replay, fallback
     - 259 s, 11 s, 3,613 s
     - 3.5 GB, 1.2 GB, 32.5 GB
     - replay check failed falsely; every net routed, 0 markers
   * - ECO round 2: repair, replay
     - 268 s, 13 s
     - 3.6 GB, 1.2 GB
     - replay check failed falsely; fallback stopped

The check now writes the signatures in order of net name (commit 6bce12a). Run on the release build's
``route.odb`` with round 1's edits, the corrected check found the replayed database equal to the repaired one.
Run on run 015's with one edit left out, it found them different, so it is seen to fail on a bad input. From
6bce12a the release build's folder ran the ECO again from its own ``route.odb`` (``make final views``; every
earlier stage kept its stamp). That run is a candidate, not a release, since its folder was not empty.

The candidate's round 1 repeated the repair of the stopped build, and its replay passed the corrected check.
The detailed router then stopped after its first pass over the die, at another pin than in run 015's
database, a scan input::

    [ERROR DRT-1231] Pin u_table.u_engine.status_decided\[1\]$_SDFFCE_PP0P_/SI does not have access point

``flow/eco.sh`` started the session again with that pin's net unrouted too, and the session ended in that
retry. So DRT-1231 is not tied to one pin or one database, and the retry costs about half an hour a stop.

Not run or not checked
----------------------

- Release 1.0.1. No build of the fixed flow reached a final database, so neither ``make signoff`` nor
  ``signoff run --release`` ran, no view was copied and no tag was made. Release 1.0 stays the last release,
  and it does not rebuild from its checkout.
- The second release build, and so whether ``route.odb``, the ECO and the GDS repeat between builds. The
  two ``grt.odb`` of this run differ in one stored table that was not traced.
- The replay path to a routed database on the release build's own ``route.odb``: the candidate run above was
  in its retry after DRT-1231 when the session ended.
- Why the fallback lost 75 ps of setup in the release build against 40 ps in run 015, and why DRT-1231
  stops the router at the same scan enable pin of run 015's database. Neither cause was found.
- Whether the mirroring at the end of the placement stage ever varied: the placement databases of run 015
  and of the rebuild were equal, and that step moved to the clock tree stage's start with the other.
- The clean build of release 1.0 that the finding reports ran on another machine, and its ``cts.odb`` is not
  at hand. That its clock tree differed only by mirrored cells is inferred from this machine's rebuild.
