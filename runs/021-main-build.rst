A clean build of main after release 1.0.1
==========================================

Main differs from the tag ``release-1.0.1`` in its stage stamps, which since cd3decf also hold the sign-off
command's SDC procedures that the constraints source, in one comment of ``flow/eco.tcl``, and in documents. No
stage command changed, so a build of main should give the release's files. None had run. This run builds main
once from a clean clone and an empty build folder and compares each stage's output with the two builds of the
tag (runs 018 and 019).

Build
-----

A clean clone of 68b3acd in ``/work/main68``, with ``build`` a link to an empty folder under
``/var/cache/orthez_mcd``, ran ``make signoff`` at the default eight threads, without flags, from 12:19. The
machine had been up since 00:14 the same day and ran no other build. Beside it ran a CI run of ad84ae2 on a
clean clone at four threads, which ended before global route, and single-thread database reads for run 020
and for this record, each under 3 GB. The commits after 68b3acd change documents only.

The flow passed at 15:35, 3 hours 16 minutes after the start. The sign-off ended at 16:01 and printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 1549 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS orthez_mcd: 30 passed; not applicable: frozen, antenna, levels, faults

and the project's own checks ended at 16:05 with::

    pass  clocks         core_clk slow: 15351 registers, insertion 326 to 439 ps, mean 391 ps, skew 113 ps, 13 SRAMs 353 to 409 ps, 1866 port registers -43 to +41 ps about their mean 389 ps
    pass  slvt_share     1449 of 81809 logic cells in SLVT, 1.8%, limit 32%, on build/orthez_mcd/final.odb
    8 passed, 0 failed
    signed off

Each of the 94 figures in the sign-off's report equals the second build's but the RTL simulation time (5.1 s
against 6.9 s). The setup slack at SS is +20.3 ps and the hold slack at FF +10.4 ps. The bench is the tag's, which the
lock holds, so the mutants are 28 of 30 and 16 of 20 in control logic, as in run 018.

Files
-----

``make digests`` in the build folder gave the release's digests for every file but the databases from global
route on:

.. list-table::
   :header-rows: 1

   * - file
     - against runs 018 and 019
   * - ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``cts.odb``
     - equal
   * - ``route.spef``, ``eco_1.spef`` to ``eco_4.spef``
     - equal
   * - ``final.v``
     - equal, 6277c74085f381fe7de10a8e24d8293c9b0ebcf529921aa25ac9d52abcb886d6
   * - ``final.gds``
     - equal, fc1adc542f5e5eb9454b6efed8bf981eba10e58d654ec8cfeb14e6da343cfd1c
   * - ``final.spef``
     - equal, a98be06837d0a319e389853f7de5ade393391f2f317ae90aec6c1441e8ebc365
   * - ``grt.odb``, ``route.odb``, every ECO database, ``final.odb``
     - different from both

Every text report of the build equals the second build's, and the ECO summary is the same line for line,
DRT-1231 at ``u_table.u_engine.status_decided[1]/SI`` in round 2 included::

    eco: round 2, 1 tree buffers for SRAMs, 0 buffers for slew, 533 delay cells for hold, 1426 nets changed
    eco: round 2, 1427 nets routed again, 0 router markers
    eco: round 5, start, slow setup WNS 20.3 ps TNS 0.0 ps hold WNS 29.5 ps, fast setup WNS 225.8 ps TNS 0.0 ps hold WNS 12.4 ps, 0 nets over the slew limit

The databases differ as run 020 found. The session of run 020 that lists each instance's pin access class and
preferred access points gave, for this build, a ``grt.odb`` list equal to the first build's and 65 lines apart
from the second's, and a ``final.odb`` list equal to both. Its ``grt.odb`` is 92,562,241 bytes, between the
first build's 92,562,249 and the second's 92,562,233, and its ``final.odb`` has the second build's size but
not its digest. So each build numbers the hold buffer's pin access classes in an order of its own, which fits
the parallel pin access, and the files that leave the block stay equal.

Stage times
-----------

Wall time and peak memory of each stage, from ``logs/STAGE.time``, against the second build of the tag.

.. list-table::
   :header-rows: 1

   * - stage
     - second build of the tag (run 019)
     - this build
   * - synthesis
     - 69 s, 0.6 GB
     - 61 s, 0.6 GB
   * - floorplan and power grid
     - 68 s, 1.1 GB
     - 71 s, 1.1 GB
   * - placement
     - 442 s, 1.1 GB
     - 375 s, 1.1 GB
   * - clock tree, with its two reports
     - 482 s, 2.0 GB
     - 489 s, 2.0 GB
   * - global route
     - 2,385 s, 3.4 GB
     - 2,384 s, 3.4 GB
   * - detailed route and extraction
     - 3,459 s, 33.1 GB
     - 3,454 s, 32.2 GB
   * - ECO round 1, clock round, with its extraction
     - 286 s, 2.7 GB
     - 269 s, 2.7 GB
   * - ECO round 2, repair
     - 291 s, 3.6 GB
     - 256 s, 3.6 GB
   * - ECO round 2, routing stopped by DRT-1231
     - 1,966 s, 32.7 GB
     - 1,669 s, 32.5 GB
   * - ECO round 2, routing retried
     - 2,138 s, 37.7 GB
     - 1,739 s, 38.2 GB
   * - ECO round 2's extraction and rounds 3 to 5 with theirs
     - 862 s, 3.3 GB
     - 570 s, 3.3 GB
   * - final database, GDS and final reports
     - 262 s, 1.9 GB
     - 157 s, 1.9 GB
   * - views
     - 426 s, 2.1 GB
     - 302 s, 2.1 GB
   * - layout picture
     - 14 s, 1.2 GB
     - 10 s, 1.2 GB
   * - all stages
     - 13,149 s
     - 11,806 s

What did not run
----------------

No ``--record`` or ``--release`` run was made on main, since its figures are the release's. The cause of
DRT-1231 was not sought, and the ECO's first fallback again did not run.
