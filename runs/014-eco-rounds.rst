ECO rounds on run 013's routed database
=======================================

This run repeated the ECO stage three times on the routed database of run 013, in the same clone and at
eight threads, with ``make final views``. Synthesis, placement, the clock tree, global and detailed route are
those of run 013 (commit aa9db06). The extraction of the routed database now has its own stamp, so that
``route.spef`` of run 013 served all three rounds. The rounds took their scripts from commits 28774d0 (014a),
ce1bcbe (014b) and 9d28009 (014c). Each round starts again from ``route.odb``, so a round's results do not
rest on the one before.

The routed database read as in run 013::

    eco: routed, slow setup WNS -45.5 ps TNS -673.9 ps hold WNS 22.8 ps, fast setup WNS 205.6 ps TNS 0.0 ps hold WNS -5.9 ps

Round 014a: clock corrections and the order of repairs
------------------------------------------------------

Run 013 left one register on a port path 50.2 ps after the mean (``u_payload_path.ready``) and one clock pin
at 68.8 ps of slew at TT. The register hung on a leaf that arrives late, while a leaf 8.3 um away arrived
38 ps earlier. The slow clock pin was on the leaf that also clocked the member list's SRAM banks 0 and 1,
each of whose clock pins loads 25 fF, 55 um from the leaf's registers. The ECO now moves such a register to
the near leaf and gives such SRAM clock pins a ``BUFx12`` of their own, driven from the leaf buffer's input.
It also repairs slew first and with ``scan_en`` free, and aims setup and hold 15 ps past zero::

    u_payload_path.ready$_SDFF_PP0_  47.8 clknet_leaf_1_core_clk_regs  clknet_leaf_3_core_clk_regs  10.7  8.3
    eco: 1 tree buffers for port registers, 1 port registers moved, 1 tree buffers for SRAMs, 378 delay cells for hold, 1094 nets changed, all routed again, 0 router violations
    final slow: setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 34.6 ps
    final fast: setup WNS 213.7 ps, hold WNS -24.5 ps, TNS -24.5 ps

Sign-off on this round passed the clocks group whole (port registers and clock-pin slew) and setup, and
reported ``26 passed; failed: slack, clocks; open: electrical``, where clocks and slack failed on pending rows
with nothing left to cover. Hold failed at the same SRAM input as in run 013,
``u_table.g_way[0].u_way.u_macro/wd_in[88]``, now at −24.5 ps. Before the round that input had +18.2 ps.
``repair_design`` split the start flop's QN net, but the net kept its extracted parasitics (24.8 fF for
5 loads) in the session, so hold still read +18 ps and no delay cell went in. After routing the net carried
3.9 fF, and the flop's clock-to-output fell from 65.6 to 38.9 ps. The log showed the cause::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Slew misses fell from 62 to 32 pins at SS. 29 of the 32 lie on one net of the scan enable's tree, a
``BUFx24`` driving the SE pins of 83 clock gates, at 370 ps. ``repair_design`` left it, as it left
``net26001`` (a two-pin net from west of the payload macros to their east at 585 ps, whose extracted wire has
9.4 kOhm and 49 fF): a test on run 013's routed database found both nets unchanged after the repair, since
it judges a net by its Steiner tree.

Round 014b: changed nets estimated again
----------------------------------------

With ``est::set_parasitics_src placement`` after reading the SPEF, nets that a repair changes are estimated
from placement and the others keep their extracted parasitics. On run 013's routed database the same
``repair_design`` then read −17.0 ps at ``wd_in[88]``, and the mending fixed it::

    eco: 1 tree buffers for port registers, 1 port registers moved, 1 tree buffers for SRAMs, 357 delay cells for hold, 1013 nets changed, all routed again, 0 router violations
    final slow: setup WNS -14.3 ps, TNS -141.7 ps, hold WNS 34.5 ps
    final fast: setup WNS 214.5 ps, hold WNS 3.2 ps

Hold was met at both corners, but setup lost 29 ps from the +15 ps that ``repair_timing`` reached. The worst
paths end at the copy queue's clock-gate enables, through a chain of three ``load_slew`` buffers that the
earlier repairs placed. The nets that the repair changed were read from placement estimates, which routing
did not match. Sign-off on this round: setup −14.3 ps at 17 endpoints, 38 slew misses at SS, and the hold
rows had nothing left to cover.

Round 014c: setup margin and slew on extracted wires
----------------------------------------------------

Setup now aims 35 ps past zero. After ``repair_design``, the nets that still read over the slew limit on
their extracted parasitics give their loads, in groups of at most 16 within 20 um, to ``BUFx4f`` buffers among
them. On this database that was the scan enable's net to 83 SE pins, which took six buffers. Five nets with
a single load were left, since a buffer beside their load shortens nothing (``reports/eco_slew_nets.txt``)::

    eco: 1 tree buffers for port registers, 1 port registers moved, 1 tree buffers for SRAMs, 6 buffers for slew, 357 delay cells for hold, 1373 nets changed, all routed again, 0 router violations
    final: 80976 logic cells, SLVT share 1.5% (limit 32%)
    final slow: setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 34.3 ps, core_clk insertion 302 to 463 ps, skew 161 ps (extracted)
    final fast: setup WNS 215.4 ps, hold WNS 3.9 ps, core_clk insertion 188 to 310 ps, skew 122 ps (extracted)

Routing again took 34 ps of setup and 11 ps of hold from what the repair reached, as in round 014b.

Sign-off
--------

``signoff run signoff/orthez_mcd.toml -j 10 --record`` on this round's build wrote ``runs/signoff.csv``::

    SIGNOFF FAIL orthez_mcd (not signed off): 25 passed; failed: slack, clocks; open: electrical

Slack and clocks failed only on their pending rows from run 013, which had nothing left to cover::

    fail pending/setup/func/SS: nothing fails under the pending row orthez_mcd:slack:setup/func/SS: remove the row
    fail pending/*: nothing fails under the pending row orthez_mcd:clocks:*: remove the row

Those rows and the two hold rows are removed, so ``signoff/pending`` holds the electrical row alone. The port
registers spread 33.8 ps about their mean at SS (bound 45.5 ps), the worst clock pin reads 54.0 ps of slew at
TT, IR drop is 0.88%, and DRC, LVS, equivalence and gate simulation pass. With the new pending file, ``signoff run --only
slack,electrical`` on the same build passed slack whole and left electrical open::

    PASS  slack        42 of 42 items passed, 314 s
    SIGNOFF PARTIAL orthez_mcd (not signed off): 1 passed; open: electrical

The clocks group was not run again with the new pending file.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014c
   * - setup at SS
     - −4.5 ps, 5 endpoints
     - +1.4 ps
   * - hold at FF
     - −20.4 ps, one SRAM input
     - +3.9 ps
   * - port registers about their mean, SS (bound 45.5 ps)
     - 50.2 ps, one register over
     - 33.8 ps, none over
   * - clock-pin slew at TT (limit 60 ps)
     - 68.8 ps, one pin
     - 54.0 ps
   * - pins over Liberty's slew, SS / TT / FF
     - 62 at SS
     - 4 / 2 / 20
   * - logic cells, SLVT share
     - 80,617, 1.4%
     - 80,976, 1.5%
   * - power at the workload (an estimate)
     - 96.3 mW
     - 96.3 mW

The project's own checks on the same build pass: the scan shift through all 16 chains, the four-state reset
simulation on the final netlist, the SLVT share, the floorplan check and the clock plan::

    pass  clocks         core_clk slow: 15351 registers, insertion 345 to 452 ps, mean 389 ps, skew 107 ps, 13 SRAMs 371 to 463 ps, 1866 port registers -35 to +34 ps about their mean 392 ps
    pass  clocks         core_clk fast: 15351 registers, insertion 214 to 299 ps, mean 244 ps, skew 85 ps, 13 SRAMs 229 to 310 ps, 1866 port registers -24 to +25 ps about their mean 247 ps

Causes left
-----------

The worst slew pin, ``wire26001/A`` at 562 ps at SS, ends a two-pin net from a buffer west of the payload
macros (185.3, 28.4 um) to one east of them (256.7, 56.2 um). Over the macros only M6 runs east to west, and
routing took the net round them. A repeater on its route outside the macros would mend it. The ECO does not
place one, since it finds buffer places among the loads only. ``wire25993/A`` (356 ps) and two pins at 322
and 324 ps are single-load nets too. At FF, the SE pins of 18 command-queue clock gates read 321 to 331 ps,
on a scan enable net that was under the limit at SS and so not split.

The ECO's setup and hold margins cover what routing every net again takes, which in rounds 014b and 014c was
about 30 ps of setup and 12 ps of hold, on nets that the repair estimated from placement. A second ECO
round on the extracted result was not run.

Not run here: a whole build from a clean clone with these scripts. The committed flow rebuilds this run's
database from run 013's routed database, whose stages before the ECO are unchanged since commit aa9db06.
