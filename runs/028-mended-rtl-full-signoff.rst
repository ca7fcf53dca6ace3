The mended RTL's full sign-off
==============================

Run 027 took the mended RTL through the ECO, the final database, the views and the sign-off command, and the
project's own checks of ``make signoff`` had not ended when that session landed. This run repeats ``make
signoff`` over the same build folder on main, so that the sign-off command and every own check run in one
call, and starts a release build from an empty folder beside it to see whether main's files rebuild that layout.

Sign-off of run 027's build
---------------------------

The clean clone in ``/var/cache/orthez_mcd/b1``, whose ``build`` links to the build folder of runs 026 and
027, was moved to 491b7c0 and ran ``make signoff SIGNOFF_FLAGS=--record`` from 04:40. The commits since
b3417c9 change only the README, the documents, the run records, the layout picture and runs/signoff.csv, so
every stamp matched and the flow redrew only the layout picture. The sign-off command ran from 04:41 to
05:59 and printed::

    PASS  lvs          7 of 7 items passed, 616 s
    PASS  slack        42 of 42 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 2103 s
    PASS  drc          3 of 3 items passed, 2251 s
    PASS  mutants      2 of 2 items passed, 2583 s
    PASS  clocks       16 of 16 items passed, 4686 s
    PASS  sdc          21 of 21 items passed, 4689 s
    SIGNOFF PASS orthez_mcd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures are run 027's. The recorded runs/signoff.csv came out equal to the committed one. The project's own
checks then ran from 05:59 to 06:08::

    scan shift: 16 passed, 0 failed
    reset check: 1 passed, 0 failed
    pass  slvt_share     1765 of 77700 logic cells in SLVT, 2.3%, limit 32%, on build/orthez_mcd/final.odb
    check_floorplan: every check passed on build/orthez_mcd/place.odb
    pass  clocks         core_clk slow: 15358 registers, insertion 320 to 421 ps, mean 366 ps, skew 101 ps, 13 SRAMs 341 to 412 ps, 1870 port registers -39 to +23 ps about their mean 376 ps
    pass  clocks         fab_clk slow: 78 registers, insertion 99 to 104 ps, mean 101 ps, skew 5 ps, 56 port registers -3 to +2 ps about their mean 102 ps
    pass  views          1968 LEF pins with 1992 shapes against 1992 GDS pin shapes, 1968 labels and 1966 RTL port bits, 576 feedthrough bits, 0 faults
    10 passed, 0 failed
    signed off

The mended RTL is signed off on run 027's final database. ``make power-split`` puts 1.454 mW (1.51%) of the
96.28 mW in hold and delay cells and 12.131 mW (12.60%) in the clock network.

.. list-table:: Run 027's final database before and after this run
   :header-rows: 1

   * - check of ``make signoff``
     - run 027 (b3417c9)
     - this run (491b7c0)
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, the same figures
   * - scan shift
     - 16 of 16 chains
     - 16 of 16 chains
   * - four-state reset, SLVT share, floorplan, clocks, views
     - not ended at the landing time
     - pass
   * - cell classes, power by class
     - not run
     - pass
   * - result
     - not signed off
     - signed off

Release build
-------------

A clean clone of 491b7c0 with an empty build folder began ``make signoff SIGNOFF_FLAGS=--record`` at 04:41,
at the default eight threads. From the stage times of runs 026 to 028 (global route 3,706 s, detailed route
8,040 s, the ECO 7,148 s, the sign-off command 4,689 s) it needs about 7.4 hours, more than a session leaves
before its landing time, so it can give no release. It serves as a check that main's committed files rebuild
run 026's databases. Its synthesized netlist and its floorplan, power grid, placement and clock tree databases
have run 026's sha256 digests. Its global route took 3,983 s and printed run 026's last line::

    grt: 76595 logic cells, LVT 22559, RVT 52348, SLVT 1688, SLVT share 2.2% (limit 32%)

Its ``grt.odb`` differs from run 026's by digest, as did that of run 027's release build of a06b547, whose
stage inputs equal run 026's. ``write_def`` and ``write_guides``, run in OpenROAD sessions outside the flow, give byte-equal files for all
three databases, so the difference lies in tables that neither carries, as in run 020.

Detailed route took run 026's course, iteration by iteration (26,065, 4,013, 2,573, 100, 19, 19 and 0
violations), ended at 08:35 and printed::

    route: 0 router violations, 82654 instances

``route.odb`` differs from run 026's by digest again, and its DEF from ``write_def`` in the same way is
byte-equal to run 026's. ``route.spef`` has run 026's digest from scripts/content_digest.py
(34155ff396b6e02c63194d9b06a565ee552d2427ebb8fb768baabd8beb2352c2). So main's committed files rebuild from an
empty folder the routed design from which run 027's ECO started.

The ECO's first round printed run 027's lines and wrote an ``eco_1.spef`` of run 027's digest. Round 2's
repair printed run 027's lines and wrote run 027's edit script, changed-net list and signatures, byte for
byte, and its changed-net route began at 08:55. Its first iteration ended at 09:32 with run 027's 13,224
violations, and the build was ended there so that the session could land.

Unchecked
---------

- No release holds the mends. The release build above was ended at the landing time in round 2 of the ECO.
  Its remaining stages (the rest of the ECO, the final database, the views, the sign-off and the own checks)
  did not run, so their equality with run 027's is not shown.
- The sign-off command's clocks and SDC audits took 4,686 and 4,689 s, against 26 minutes for all of run 021's
  sign-off. Why was not traced.
- The DRC deck ran on 87 of the die's 435 windows, as the sign-off command chose them.
- The worst slew is 319.6 ps at FF against Liberty's 320 ps, at the scan enable pin of a copy queue clock
  gate copy (sign-off electrical).
- The ``scan_en`` figures in shift mode (+4,559.0 ps of setup at SS, +94.8 ps of hold at FF, run 027) come
  from a probe script outside the repository. The sign-off's shift mode passes with at least +597.7 ps of
  setup at SS on every path.
