Release clone with reset gates and the new tree
===============================================

This run built the block from a clean clone of main at commit b4da952 (the reset gates at every synchronous
reset, the tree buffers beyond the macros of run 012 and the scan inputs' port buffers), with ``make final
views final-image FLOW_THREADS=8``. The ECO stage's scripts were taken from commit 2e5e60d for the first
attempt and aa9db06 for the second, pulled into the clone before the stage started. The RTL is that of the
freeze, a05fc32.

Synthesis to global route
-------------------------

::

    synth: 62768 cells, 15429 flops, 1731 reset gates, 83 clock gates, 13 macros, 20349.0 um2 with macros
    place: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 18.9 ps, 73464 instances, utilization 55.0%
    cts: 0 7 tree buffers moved and copied beyond macros
    cts: after repair, setup WNS 10.6 ps, TNS 0.0 ps, hold WNS -3.8 ps, both corners
    grt: before repair, slow setup WNS -189.1 ps TNS -22773.2 ps hold WNS 4.3 ps, fast setup WNS 189.3 ps TNS 0.0 ps hold WNS -22.2 ps
    grt: after repair, slow setup WNS -76.6 ps TNS -85.5 ps hold WNS 32.4 ps, fast setup WNS 184.3 ps TNS 0.0 ps hold WNS -7.8 ps

Global route left no overflow at 27.9% of the tracks. Hold repair after global route ran 1,825 buffers and
stalled at −17.6 ps on an SRAM input with 419 ps of setup room, and the delay cells then mended 35 endpoints.
The last setup repair read +10.1 ps, and the legalization that followed moved one cell 30 um, which left the
−76.6 ps on two endpoints. With global-route parasitics, outside the flow, the tree read as follows at the
slow corner; the fast corner read 88 ps of skew and −29 to +21 ps::

    core_clk slow: 15351 registers, insertion 399 to 484 ps, mean 444 ps, skew 85 ps, 13 SRAMs 428 to 495 ps, 1866 port registers -44 to +29 ps about their mean 451 ps

Detailed route converged to no marker in 52 minutes at eight threads, with a peak of 32.1 GB.

ECO
---

The routed database read −45.5 ps of setup at the slow corner (TNS −673.9 ps) and −5.9 ps of hold at the fast
corner. The first ECO attempt (commit 2e5e60d) put one tree buffer in front of two feedthrough leaves whose
port registers came 35 and 41 ps early, resized 27 cells for setup, mended 14 hold endpoints and repaired 78
slew misses, with only new and resized cells legalized (497 um of displacement in all, 22 um at most). Its
incremental detailed route, with the wires of the changed nets stripped, stopped after seven minutes of its
first pass::

    [ERROR DRT-1231] Pin u_payload_path.u_copy_egress.g_row\[3\].row_q\[244\]$_DFF_P_/SE does not have access point

The second attempt (commit aa9db06) repeated the same repair and then routed every net again from its
global-route guides, in 41 minutes, with no marker. 251 nets had changed.

Final database and sign-off
---------------------------

::

    final: 80617 logic cells, LVT 23471, RVT 56023, SLVT 1123, SLVT share 1.4% (limit 32%)
    final slow: setup WNS -4.5 ps, TNS -10.4 ps, hold WNS 16.4 ps, core_clk insertion 301 to 460 ps, skew 159 ps (extracted)
    final fast: setup WNS 213.2 ps, hold WNS -20.4 ps, TNS -20.4 ps, core_clk insertion 187 to 307 ps, skew 120 ps (extracted)

``signoff run signoff/orthez_mcd.toml -j 10 --record`` on the clone's build folder wrote ``runs/signoff.csv``::

    SIGNOFF FAIL orthez_mcd (not signed off): 23 passed; failed: slack; open: mutants, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 013
   * - setup at SS
     - −45.6 ps, 34 endpoints
     - −4.5 ps, 5 endpoints, −10.4 ps in all
   * - feedthrough output budget
     - −9.8 ps
     - met
   * - hold at FF
     - −40.3 ps, 20 endpoints
     - −20.4 ps, one SRAM input
   * - port registers about their mean, SS (bound 45.5 ps)
     - 166 ps, 208 registers over
     - 50.2 ps, one register over (``u_payload_path.ready``)
   * - clock-pin slew at TT (limit 60 ps)
     - 84.5 ps, 3 pins
     - 68.8 ps, one pin
   * - pins over Liberty's slew at SS
     - 287
     - 62, of which 59 on the scan enable's tree
   * - scan inputs with no port buffer
     - 4
     - none
   * - power at the workload (an estimate)
     - 96.1 mW
     - 96.3 mW

The project's own checks on the same build pass: the scan shift through all 16 chains, the four-state reset
simulation on the final netlist (``reset check: 1 passed, 0 failed``), the SLVT share (1.4%), the floorplan
check and the clock plan::

    pass  clocks         core_clk slow: 15351 registers, insertion 344 to 449 ps, mean 388 ps, skew 105 ps, 13 SRAMs 371 to 460 ps, 1866 port registers -36 to +48 ps about their mean 392 ps
    pass  clocks         core_clk fast: 15351 registers, insertion 213 to 296 ps, mean 244 ps, skew 83 ps, 13 SRAMs 229 to 307 ps, 1866 port registers -24 to +47 ps about their mean 246 ps

The slack group fails, and not only stays open, because the pending row for the feedthrough output budget
had nothing left to cover. That row is removed.

Causes left
-----------

The setup and hold misses are the ECO's own: it repaired to 5 ps past zero, and routing every net again moved
slack by more than that on six endpoints. The slew misses lie on the scan enable's buffer tree, whose slew
repair after global route and in the ECO ran with the enable held at 0 by case analysis, so the repair did not
see those nets. The next ECO therefore repairs slew with the enable free and aims 15 ps past zero. That
change was written but not run in this session, and it is not committed, so that the flow of main rebuilds
this run's database.

Not run here: the gate-level simulations beyond sign-off's own, and the ECO's second round.
