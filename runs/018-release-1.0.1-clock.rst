Release 1.0.1: the port registers' spread about sign-off's mean
================================================================

Run 017's release build failed sign-off's clock group (111 of 1,871 port registers outside 5% of the period
of the clock's mean at SS, up to 50.3 ps) and the project's own skew bound (125 ps against 120). This run
finds why the ECO's clock corrections did not see it, changes them, and builds release 1.0.1 again from an
empty folder.

Cause
-----

Two faults added up.

The ECO measured port registers by their late arrival about their own mean. Sign-off takes each register's
active edge midway between its early and late arrival and the mean over every register of the clock, with
the same procedure that the constraints source for their port budgets. On run 017's routed database the two
means lay 24 ps apart at SS (365 ps against 389 ps at the start of round 1), so the ECO found no port
register more than 34 ps late, moved none, and buffered 9 early groups.

The routed gate tree also came much later than the register tree, where the clock tree stage's estimates had
them level. An OpenROAD session on run 017's ``route.odb`` and ``route.spef``, with the offsets measured as
sign-off measures them, split the registers by the kind of their clock driver and by the half of the tree
that they hang from:

.. list-table:: Mean offset from the clock's mean at SS, routed database
   :header-rows: 1

   * - registers
     - release 1.0 (run 015)
     - run 017
   * - behind gates, first half of the gate tree
     - −3.8 ps
     - +17.0 ps
   * - behind gates, second half
     - +12.4 ps
     - +12.6 ps
   * - on the register tree, first half
     - −22.4 ps
     - −44.5 ps
   * - on the register tree, second half
     - −8.1 ps
     - −31.9 ps
   * - every register, range
     - −37.6 to +35.9 ps
     - −60.4 to +54.8 ps

The egress output registers, behind the gates of ``u_egress_slice``, came up to 51 ps late and the
feedthrough's first stage, on register tree leaves, up to 53 ps early. The root net of the gate tree,
``clknet_0_core_clk``, shows part of the cause. Its detailed route is 165 um long for pins that span 121 um,
44 um of it on M1 to M3, although the clock is given M4 and above, and its wire delay was 41 ps against
10.6 ps in release 1.0. The global route's guide already held the detour, up and back over 24 um on M3.
The guide was the same when the net was routed again inside the global router's incremental mode. Why the
router left the clock's layers was not traced.

What was tried
--------------

Each trial below was an OpenROAD session on run 017's ``route.odb`` with the ECO's parasitics, measuring
the offsets and the slack after each change, before any routing. The changes are cumulative where a row
begins with "then".

.. list-table::
   :header-rows: 1

   * - change
     - port registers at SS
     - core_clk skew at SS
     - setup WNS at SS
     - hold WNS at FF
   * - none (start of round 1)
     - −52.6 to +51.1 ps, 148 over
     - 125.7 ps
     - −12.7 ps
     - +1.0 ps
   * - one ``BUFx12`` in front of the register tree's root
     - −36.6 to +44.9 ps, none over
     - 113.7 ps
     - −35.3 ps
     - −2.8 ps
   * - two such buffers
     - −20.7 to +39.3 ps, none over
     - 113.7 ps
     - −58.6 ps
     - −16.8 ps
   * - drivers of registers later than 34 ps to SLVT (182 cells)
     - −51.8 to +45.7 ps, 42 over
     - 117.9 ps
     - −12.7 ps
     - +1.0 ps
   * - then port registers moved to a leaf within the window (119 moved)
     - −52.0 to +45.5 ps, 39 over
     - 117.9 ps
     - −12.7 ps
     - −19.0 ps
   * - then the late port gates upsized to ``ICGx5``
     - −51.5 to +45.8 ps, 30 over
     - 117.9 ps
     - −20.1 ps
     - −6.1 ps
   * - SLVT drivers, then the leaf buffers of the late port gates to SLVT (12 cells)
     - −51.1 to +36.7 ps, 23 over
     - 113.0 ps
     - −12.7 ps
     - +1.0 ps
   * - then the register tree's root buffer to RVT
     - −44.4 to +34.1 ps, none over
     - 103.2 ps
     - −21.6 ps
     - +1.0 ps
   * - instead, the parents of the early port registers' leaves to RVT (8 cells)
     - −40.2 to +35.9 ps, none over
     - 113.0 ps
     - −18.0 ps
     - +1.0 ps

Delaying the register tree evens the two trees but costs about 23 ps of setup a buffer, on the gates'
enables, which are checked at the gates' clock inputs and come from registers on the register tree.
Moving registers between leaves reached leaves only just inside the window and cost hold.

A first fix and why it was stopped
----------------------------------

The first fix (41a2016) corrected the tree inside the first repairing round: the SLVT drivers, 23 late port
gates moved one level up the gate tree (their clock pin to the input of their leaf buffer, where the enable
kept 45 ps), and ``BUFx12`` tree buffers in front of early port drivers in two passes. The repairing
session read the ports at −34.3 to +34.2 ps and the skew at 113.0 ps. A release build of 41a2016 was
started from an empty folder, and the ECO was run at the same time on a copy of run 017's routed database,
which the release build repeats byte for byte up to the clock tree and, by run 017, to the route. Once
routed, round 1 of the copy read::

    eco: round 2, start, slow setup WNS 3.6 ps TNS 0.0 ps hold WNS 2.5 ps, fast setup WNS 227.6 ps TNS 0.0 ps hold WNS -36.3 ps, 0 nets over the slew limit
    skew 172.2 (326.9..499.1); ports slow -46.3..52.1 over 5; ports fast -38.7..46.9 over 11

The 15 gates moved onto ``clknet_4_14__f_core_clk`` were routed with that net, and in the worst hold
path at FF the leaf ``clkbuf_leaf_122_core_clk`` on it switched 98 ps after its parent, where its
neighbours ``clkbuf_leaf_120`` and ``clkbuf_leaf_102`` switched 31 to 32 ps after. Its registers captured
66 ps late, which gave the hold misses at FF. The release build was stopped in detailed route, since its
ECO would have taken the same path.

Fix
---

The clock tree is now corrected in a clock round of its own, which changes threshold voltages on the tree
and nothing else. The flavours share their footprint and pins, so the round routes nothing and every net
keeps its extracted parasitics, and what the round reads is what the next extraction reads. Each step is
measured again after the one before, with the offsets that sign-off uses:

- every gate or tree buffer that drives a register more than 34 ps after the mean goes to SLVT,
- every tree buffer in front of the driver of a port register still more than 34 ps late goes to SLVT,
- and every tree buffer in front of a leaf of port registers more than 34 ps early goes from LVT to RVT
  where every register below it comes at least 10 ps before the mean.

The register tree's root is left alone, so the gates' enables keep their timing, and no gate moves. A round
that needs such swaps is a clock round before any repair, and the ECO now allows five rounds. The ECO no
longer places tree buffers for port registers. SRAM leaves over 70 ps of slew still get their own buffer in
a repairing round.

On a copy of run 017's routed database, the ECO's first round was a clock round. It converged in three
passes and swapped 198 drivers and 12 leaf buffers to SLVT and 8 parents to RVT. Its own reading and the
extraction after it agreed::

    skew 113.0 (325.5..438.5); ports slow -40.2..35.9 over 0; ports fast -35.3..34.5 over 0

.. list-table:: Round 1 on run 017's routed database
   :header-rows: 1

   * - figure
     - start of round 1
     - after the clock round, extracted
   * - port registers at SS
     - −52.6 to +51.1 ps, 148 over
     - −40.2 to +35.9 ps, none over
   * - port registers at FF
     - not read
     - −35.3 to +34.5 ps, none over
   * - core_clk skew at SS
     - 125.7 ps
     - 113.0 ps
   * - setup WNS at SS
     - −12.7 ps
     - −18.0 ps, TNS −453.9 ps
   * - hold WNS at FF
     - +1.0 ps
     - +0.6 ps

The second round, a repairing one, placed one SRAM tree buffer and 533 delay cells and changed 1,426 nets.
Its routing was cut off when the machine stopped, so its result on that copy is not known. The release
build below is the first run of the clock round through to sign-off.

Release build
-------------

A clean clone of 67542d9 in ``/work/rel101d``, with ``build`` a link to an empty folder under
``/var/cache/orthez_mcd``, ran ``make signoff SIGNOFF_FLAGS=--record`` at the default eight threads. The
machine had been replaced since run 017, with the same OpenROAD, Yosys and kit. The build repeated run 017
up to the ECO, whose first line equals run 017's::

    eco: round 1, start, slow setup WNS -12.7 ps TNS -201.6 ps hold WNS 23.5 ps, fast setup WNS 226.9 ps TNS 0.0 ps hold WNS 1.0 ps, 5 nets over the slew limit
    eco: round 1, 182 clock drivers and 12 tree buffers to SLVT, 8 tree buffers to RVT; then 15 clock drivers and 0 tree buffers to SLVT, 0 tree buffers to RVT; then 1 clock drivers and 0 tree buffers to SLVT, 0 tree buffers to RVT; then 0 clock drivers and 0 tree buffers to SLVT, 0 tree buffers to RVT, nothing routed
    eco: round 2, start, slow setup WNS -18.0 ps TNS -453.9 ps hold WNS 23.5 ps, fast setup WNS 226.5 ps TNS 0.0 ps hold WNS 0.6 ps, 5 nets over the slew limit
    eco: round 2, 1 tree buffers for SRAMs, 0 buffers for slew, 533 delay cells for hold, 1426 nets changed
    eco: round 2, the router stopped at u_table.u_engine.status_decided\[1\]$_SDFFCE_PP0P_/SI without access point, so its net is routed again too
    eco: round 2, 1427 nets routed again, 0 router markers
    eco: round 3, start, slow setup WNS 8.5 ps TNS 0.0 ps hold WNS 29.5 ps, fast setup WNS 225.8 ps TNS 0.0 ps hold WNS 12.4 ps, 0 nets over the slew limit
    eco: round 3, 11 clock drivers and 0 tree buffers to SLVT, 0 tree buffers to RVT; then 0 clock drivers and 0 tree buffers to SLVT, 0 tree buffers to RVT, nothing routed
    eco: round 4, start, slow setup WNS 8.5 ps TNS 0.0 ps hold WNS 29.5 ps, fast setup WNS 225.8 ps TNS 0.0 ps hold WNS 12.4 ps, 0 nets over the slew limit
    eco: round 4, 47 cells to a faster threshold voltage for setup, 0 to a slower one for hold, nothing routed
    eco: round 5, start, slow setup WNS 20.3 ps TNS 0.0 ps hold WNS 29.5 ps, fast setup WNS 225.8 ps TNS 0.0 ps hold WNS 12.4 ps, 0 nets over the slew limit
    eco: round 5, nothing to repair

Round 2's routing stopped with DRT-1231 at the same scan pin as in every build of the current flow, and the
retry routed clean. After the repair, 11 drivers of registers came later than the window again, and round 3
swapped them to SLVT without routing. Rounds 1, 3 and 4 change only threshold voltages, so each of them
read what the next extraction read.

The first ``signoff run`` failed only ``rebuilt``, since the checkout still held run 017's views::

    FAIL  rebuilt      2 of 7 items passed, 3 s
    PASS  slack        42 of 42 items passed, 502 s
    PASS  clocks       16 of 16 items passed, 2203 s
    SIGNOFF FAIL orthez_mcd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed, among them::

    pass  clocks         core_clk slow: 15351 registers, insertion 326 to 439 ps, mean 391 ps, skew 113 ps, 13 SRAMs 353 to 409 ps, 1866 port registers -43 to +41 ps about their mean 389 ps
    pass  clocks         core_clk fast: 15351 registers, insertion 194 to 285 ps, mean 243 ps, skew 91 ps, 13 SRAMs 211 to 257 ps, 1866 port registers -35 to +40 ps about their mean 240 ps
    pass  slvt_share     1449 of 81809 logic cells in SLVT, 1.8%, limit 32%, on build/orthez_mcd/final.odb

``make copy-views`` then took the build's views into the checkout, and they were committed with
``runs/signoff.csv`` as 8582093, which changes no stage input. The clone was moved to that commit, and
``make signoff`` and ``signoff run signoff/orthez_mcd.toml --release`` ran on it over the same build
folder, side by side.

.. list-table:: Stage times of the release build, from ``logs/STAGE.time``
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 70 s
     - 0.6 GB
   * - floorplan and power grid
     - 87 s
     - 1.1 GB
   * - placement
     - 514 s
     - 1.1 GB
   * - clock tree, with its two reports
     - 589 s
     - 2.0 GB
   * - global route
     - 2,780 s
     - 3.4 GB
   * - detailed route and extraction
     - 4,289 s
     - 32.4 GB
   * - ECO round 1, clock round, with its extraction
     - 378 s
     - 2.7 GB
   * - ECO round 2, repair
     - 372 s
     - 3.6 GB
   * - ECO round 2, routing stopped by DRT-1231
     - 2,349 s
     - 32.4 GB
   * - ECO round 2, routing retried
     - 2,461 s
     - 38.0 GB
   * - ECO round 2's extraction and rounds 3 to 5 with theirs
     - 736 s
     - 3.3 GB
   * - final database, GDS and final reports
     - 196 s
     - 1.9 GB
   * - views
     - 387 s
     - 2.1 GB
   * - layout picture
     - 13 s
     - 1.2 GB

The stages took 15,220 s, about 4 hours 14 minutes, and the first ``signoff run`` about 37 minutes. From
01:06 to 02:57 the second build below shared the machine, so global route, detailed route and the first
routing of round 2 ran on shared cores and took longer than alone (detailed route 4,245 s against
3,836 s in run 017). The retried routing peaked at 38.0 GB, 5.4 GB above any earlier ECO routing.

A second build that did not finish
----------------------------------

A second clean clone, of 86f35d7, which differs from 67542d9 only in ``.ci/run``, started at 01:06 with its
own empty build folder, at a lower priority and as the kernel's first choice to stop when memory ran out. A
watcher outside the project was to hold it before detailed route until the first build's ECO had ended.
It tested the ECO's stamp, which make writes when the stage starts, so it let the second build's detailed
route go at 02:35, as the first build's ECO began. At 02:57 the kernel stopped the second build's router
at 27.9 GB, while the first build's round 2 routing held 32 GB. The first build ran on, and its result does
not depend on the load, as its equal start of round 1 shows.

Up to global route the two builds agree. Their ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``place.odb``
and ``cts.odb`` have equal digests, and both global route stages printed::

    grt: before repair, slow setup WNS -200.6 ps TNS -22969.0 ps hold WNS 18.7 ps, fast setup WNS 194.2 ps TNS 0.0 ps hold WNS -17.5 ps
    grt: after repair, slow setup WNS 10.0 ps TNS 0.0 ps hold WNS 30.8 ps, fast setup WNS 205.0 ps TNS 0.0 ps hold WNS 5.0 ps

Their ``grt.odb`` digests differ, as the global route databases of runs 016 and 017 did.

Sign-off of release 1.0.1
-------------------------

On 8582093, ``make signoff`` ran no stage again, and both runs passed::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS orthez_mcd: 30 passed; not applicable: frozen, antenna, levels, faults
    8 passed, 0 failed
    signed off

``signoff run signoff/orthez_mcd.toml --release`` printed the same verdict, and 8582093 is tagged
``release-1.0.1``. Its report read these figures, against release 1.0's and run 017's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 015)
     - run 017
     - release 1.0.1 (this run)
   * - setup WNS at SS
     - +20.1 ps
     - +20.5 ps
     - +20.3 ps
   * - hold WNS at FF, both modes
     - +10.5 ps
     - +7.6 ps
     - +10.4 ps
   * - port registers from sign-off's mean at SS
     - 35.1 ps, none over
     - 50.3 ps, 111 of 1,871 over 45.5 ps
     - 39.9 ps, none over
   * - port registers at TT and FF
     - −
     - −
     - 36.9 ps and 34.8 ps
   * - core_clk insertion and skew at SS (``make check-clocks``)
     - 310 to 392 ps, 83 ps
     - 327 to 452 ps, 125 ps
     - 326 to 439 ps, 113 ps
   * - clock-pin slew at TT
     - 46.4 ps
     - −
     - 46.8 ps
   * - SLVT share
     - 1.4%
     - 1.5%
     - 1.8%
   * - power at the workload (an estimate)
     - 96.5 mW
     - 96.4 mW
     - 96.5 mW
   * - IR drop, VDD and VSS
     - 0.87% and 0.86%
     - −
     - 0.93% and 0.85%

The clock rounds cost the SLVT share 0.3 points (228 more SLVT cells than run 017) and moved the skew from
125 to 113 ps, still 30 ps above release 1.0's. Release 1.0's tree reached 83 ps from another global route,
which no checkout rebuilds.

What did not run
----------------

The second clean build of the tag has not run, so the digests in the README are the first build's alone and
the repeatability of the ECO, the GDS, the netlist and the SPEF between builds is still not shown. The
second build started beside the first reached detailed route and was stopped there. The ECO's first
fallback did not run. The cause of DRT-1231 at ``u_table.u_engine.status_decided[1]/SI`` and the detour of
``clknet_0_core_clk`` were not traced. The clock round was run once on a copy of run 017's routed database
and once in this build, and on no other routed database.
