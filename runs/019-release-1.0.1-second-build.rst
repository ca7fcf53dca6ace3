Release 1.0.1: the second clean build, and a bench test for the pacing rule
===========================================================================

Release 1.0.1 had been built once (run 018). This run builds the tag ``release-1.0.1`` (8582093) a second time
from a clean checkout and an empty build folder, compares every stage's output with the first build's, and
runs the sign-off on it. While the build ran, the bench gained a pacing part for the one rule of the
reference model that no fault had been seen to break.

Second build
------------

A clean clone of the tag in ``/work/rel101f``, with ``build`` a link to an empty folder under
``/var/cache/orthez_mcd``, ran ``make signoff`` at the default eight threads, without flags, so that the
sign-off's ``record`` check held the build's figures against the committed ``runs/signoff.csv``. It ran from
06:40 on the machine of the first build, which had not been restarted since that build ran from 00:16 to
05:16 the same day. No other build shared it. The bench work below, Verilator builds and short simulations on
at most four cores, ran beside it, and the sign-off's four bench groups ran at four cores beside its last ECO
rounds and views, after its last detailed routing had ended.

The flow passed at 10:19, 3 hours 39 minutes after the start. The sign-off ended at 10:57 and printed::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 2245 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS orthez_mcd: 30 passed; not applicable: frozen, antenna, levels, faults

and the project's own checks ended at 11:04 with::

    pass  clocks         core_clk slow: 15351 registers, insertion 326 to 439 ps, mean 391 ps, skew 113 ps, 13 SRAMs 353 to 409 ps, 1866 port registers -43 to +41 ps about their mean 389 ps
    pass  slvt_share     1449 of 81809 logic cells in SLVT, 1.8%, limit 32%, on build/orthez_mcd/final.odb
    8 passed, 0 failed
    signed off

Each of the 94 figures in the sign-off's report equals the first build's but the RTL simulation time, and every
item's text is the same but for the build folder's path. The setup slack at SS is +20.3 ps and the hold slack
at FF +10.4 ps, as in run 018.

Every line that the ECO wrote to ``reports/eco_summary.txt`` equals the first build's, and so does every
other text report of the build. Round 2's routing again stopped with DRT-1231 at
``u_table.u_engine.status_decided[1]/SI`` and routed clean when retried with that pin's net::

    eco: round 2, the router stopped at u_table.u_engine.status_decided\[1\]$_SDFFCE_PP0P_/SI without access point, so its net is routed again too
    eco: round 2, 1427 nets routed again, 0 router markers
    eco: round 5, start, slow setup WNS 20.3 ps TNS 0.0 ps hold WNS 29.5 ps, fast setup WNS 225.8 ps TNS 0.0 ps hold WNS 12.4 ps, 0 nets over the slew limit

Digests
-------

``make digests`` in each build folder gave these results (sha256 from scripts/content_digest.py, the GDS
without its timestamps and each SPEF without its date line).

.. list-table::
   :header-rows: 1

   * - files
     - first build (run 018) against second build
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
     - different, each 16 bytes shorter in the second build

The databases from global route on differ as in runs 016 and 017. In each of them the first difference lies 298 KB into
the file, where one run of consecutive object ids is split into groups of 4 and 6 in one build and of 6 and 4
in the other, and many bytes differ after it. Global route runs ``pin_access`` at eight
threads before it routes, and the access points it stores are the likeliest source, but this was not traced.
Whatever the table is, it reaches no extracted net, no netlist and no shape of the GDS.

Stage times
-----------

Wall time and peak memory of each stage, from ``logs/STAGE.time``. From 01:06 to 02:57 the first build shared
the machine with another build, which run 018 describes.

.. list-table::
   :header-rows: 1

   * - stage
     - first build
     - second build
   * - synthesis
     - 70 s, 0.6 GB
     - 69 s, 0.6 GB
   * - floorplan and power grid
     - 87 s, 1.1 GB
     - 68 s, 1.1 GB
   * - placement
     - 514 s, 1.1 GB
     - 442 s, 1.1 GB
   * - clock tree, with its two reports
     - 589 s, 2.0 GB
     - 482 s, 2.0 GB
   * - global route
     - 2,780 s, 3.4 GB
     - 2,385 s, 3.4 GB
   * - detailed route and extraction
     - 4,289 s, 32.4 GB
     - 3,459 s, 33.1 GB
   * - ECO round 1, clock round, with its extraction
     - 378 s, 2.7 GB
     - 286 s, 2.7 GB
   * - ECO round 2, repair
     - 372 s, 3.6 GB
     - 291 s, 3.6 GB
   * - ECO round 2, routing stopped by DRT-1231
     - 2,349 s, 32.4 GB
     - 1,966 s, 32.7 GB
   * - ECO round 2, routing retried
     - 2,461 s, 38.0 GB
     - 2,138 s, 37.7 GB
   * - ECO round 2's extraction and rounds 3 to 5 with theirs
     - 736 s, 3.3 GB
     - 862 s, 3.3 GB
   * - final database, GDS and final reports
     - 196 s, 1.9 GB
     - 262 s, 1.9 GB
   * - views
     - 387 s, 2.1 GB
     - 426 s, 2.1 GB
   * - layout picture
     - 13 s, 1.2 GB
     - 14 s, 1.2 GB
   * - all stages
     - 15,220 s
     - 13,149 s

Both builds' sign-off took about 37 minutes, and the project's own checks 7 minutes more. Peak memory is the
largest resident set of the stage's process, and it varies by up to 0.7 GB between builds whose results are
equal.

The pacing rule
---------------

The reference model holds the specification's rule that a packet that misses or is dropped gives its room back
by its last beat, and paced traffic is offered at the first cycle at which the model is sure of room. The
verification document listed the rule as not seen to fail on its own. A probe showed why. A copy of the RTL,
built outside the repository, in which the written segments of a packet whose lookup resolved with count 0
stay out of the free pool for 63 cycles, passed all twelve runs with every printed figure equal to the
committed RTL's. No run offered a paced packet that needed a miss's segments at the sure time.

A new bench run, ``pacing`` (commit 0bd6297), stalls egress inside the copy of a 4,096-byte packet so that
three packets hold 48 to 51 segments, and then offers paced misses and drops of 10 to 16 segments, each
waiting for the one before, with a paced hit or miss last. A stream of 60 two-beat packets then makes the
record the limit. The run counts the paced packets that start at the first cycle of sure room and fails below
6 and 12. On the committed RTL it printed::

    pacing: 24 packets started at the first cycle of room for their segments, 57 for their record

It failed on each of three faults, at nine seeds, each in a copy outside the repository:

.. list-table::
   :header-rows: 1

   * - fault
     - ``pacing`` at seed 1
     - the other twelve runs
   * - written segments of a count-0 packet freed 63 cycles late
     - ``packet id 0x010a (first beat at cycle 1266) was dropped although a record and 11 segments were free``
     - pass, figures equal
   * - a miss's packet-context slot released 40 cycles late
     - ``packet id 0x013d (first beat at cycle 9592) was dropped although a record and 1 segments were free``
     - ``table``, ``headers``, ``drops`` and ``changes`` fail
   * - the packet-queue record of a late-check or parity drop returned 40 cycles late
     - ``packet id 0x0142 (first beat at cycle 9619) was dropped although a record and 1 segments were free``
     - pass, figures equal

The sign-off's bench, coverage, gate simulation and mutant groups passed with it over the first build's
final netlist, but the CI run of the commit failed the design group, which allows a bench of twelve runs::

    FAIL  design       13 of 14 items passed, 9 s
            fail bench/runs: 13 runs (at most 12)

The run's task now follows ``test_backpressure`` in the ``backpressure`` run, once the backpressure traffic
has drained, which takes that run from 23,152 to 33,058 core cycles, under its watchdog of 60,000. It printed
the same counts there. With each of the three faults, that run failed at seed 1::

    BENCH FAIL: cycle 24686: packet id 0x01e9 (first beat at cycle 24113) was dropped although a record and 13 segments were free
    BENCH FAIL: cycle 32542: packet id 0x021c (first beat at cycle 32504) was dropped although a record and 1 segments were free
    BENCH FAIL: cycle 32577: packet id 0x0221 (first beat at cycle 32531) was dropped although a record and 1 segments were free

``signoff run signoff/orthez_mcd.toml --only design,bench,coverage,mutants,gatesim`` over the first build's
final netlist then passed::

    PASS  design       14 of 14 items passed, 38 s
    PASS  bench        16 of 16 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 492 s

The pacing part catches mutant 101, which inverts a segment's hold flag on a lookup result and which no run
had caught. The control mutants rose from 16 to 17 of 20. Lines stayed at 100% and branches at 99.8%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (run 018)
     - with the pacing part (this run)
   * - mutants, over all and in control logic
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - ``backpressure`` run length
     - 23,152 core cycles
     - 33,058 core cycles
   * - RTL simulation time of all runs, sign-off figure
     - 8.4 s
     - 8.9 s
   * - faults of the pacing rule seen to fail a run
     - none
     - three

The pacing part is not in release 1.0.1, whose tag holds the bench without it. It lands on main after the
tag, with no change to a stage input, so the release's layout, views and figures stand for main too.

What did not run
----------------

The model allows a packet's room back up to 24 cycles after its last beat, so a release that the RTL delays
by less than about 20 cycles passes the pacing part. Its catch of the segment fault rests on about five segments
still being held at the sure time. It sends IHL 5 headers only. Mutant 93, which takes the write hold out of
the WQE FIFO's write accept, still survives and was not analysed. The full sign-off has not run with the
pacing part in the bench, only its five bench groups. Inside ``backpressure`` the faults ran at seed 1 only. The table in which the two builds' databases differ
was not traced, and the cause of DRT-1231 at ``status_decided[1]/SI`` was not sought.

After the run
-------------

CI of 368ffb6 failed the lock check, since the bench is locked at release 1.0.1's content::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 3 locked files are missing or changed: tb/orthez_mcd_tb.sv

Commit 68b3acd puts the locked bench back, so the pacing part is not in the bench, the control mutants are 16 of
20 again and the pacing rule stays a known weakness. The results above remain those of the bench at 368ffb6.
