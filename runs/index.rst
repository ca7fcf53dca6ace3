Run records
===========

Each record gives the tool lines, the cause, the fix and what went unchecked. Slack is at the slow corner
for setup and the worse of the slow and the fast corner for hold, unless the record says otherwise; before the
clock tree, clocks are ideal. Figures on paths to or from an SRAM are estimates, since the SRAMs have a
typical view only. A dash is a figure the run did not produce. The commit is the one the run's scripts were
taken from, with the named scripts, not yet committed then, on top.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - utilization
     - commit
   * - 001 early sign-off, port entries
     - placement (placeholder netlist)
     - −
     - −
     - −
     - −
     - −
     - −
     - 3725d60
   * - 002 scan enable and chain ends
     - placement
     - −
     - −
     - −
     - −
     - −
     - −
     - 3725d60
   * - 003 first placement of the RTL
     - placement
     - −297.2 ps
     - −173,374 ps
     - +0.1 ps
     - −
     - −
     - 55.4%
     - 3725d60
   * - 004 floorplan check on a moved macro
     - placement (check only)
     - −
     - −
     - −
     - −
     - −
     - −
     - 3725d60
   * - 005 placement setup repair
     - placement
     - −61.2 ps
     - −104.3 ps
     - +0.3 ps
     - −
     - −
     - 55.7%
     - 423ea7c
   * - 006 clock tree, run 1 (BUFx2 for hold)
     - clock tree
     - +7.0 ps
     - 0
     - −78.2 ps
     - −
     - −
     - −
     - 423ea7c and flow/cts.tcl
   * - 006 clock tree, run 2 (HB cells for hold)
     - clock tree
     - −78.9 ps
     - −7,486.5 ps
     - −47.9 ps
     - −
     - −
     - −
     - 423ea7c and flow/cts.tcl
   * - 007 RTL timing rounds and placement
     - placement
     - +15.1 ps
     - 0
     - −0.4 ps (ideal clocks)
     - −
     - −
     - 54.7%
     - 4cf542d
   * - 008 global route, run 1 (HB cells for hold)
     - global route
     - −115.6 ps
     - −18,757.4 ps
     - +13.1 ps
     - 0
     - −
     - 60.3%
     - 423ea7c and flow/cts.tcl, flow/grt.tcl
   * - 008 global route, run 2 (BUFx2 for hold)
     - global route
     - +4.0 ps
     - 0
     - +1.2 ps
     - 0
     - −
     - 60.3%
     - 423ea7c and flow/cts.tcl, flow/grt.tcl
   * - 009 detailed route, first run
     - detailed route, stopped in iteration 1
     - −
     - −
     - −
     - 0
     - 22,655 after iteration 0
     - 60.3%
     - 423ea7c and flow/cts.tcl, flow/grt.tcl, flow/route.tcl
   * - 010 clock tree from cloned gates, scratch (variant e tree, chains by clock net)
     - clock tree
     - −1.0 ps
     - −1.0 ps
     - +10.6 ps
     - −
     - −
     - −
     - 9d79f62
   * - 010 global route on that tree, scratch, stopped in hold repair
     - global route, stopped
     - −144.6 ps before repair
     - −9,282.9 ps before repair
     - −16.5 ps, stalled
     - 0
     - −
     - −
     - 9d79f62
   * - 011 placement of the frozen RTL
     - placement
     - +14.1 ps
     - 0
     - −0.3 ps (ideal clocks)
     - −
     - −
     - 54.9%
     - a05fc32
   * - 011 clock tree
     - clock tree
     - +10.1 ps
     - 0
     - +11.3 ps
     - −
     - −
     - −
     - e3900ae
   * - 011 global route
     - global route
     - −45.8 ps
     - −748.4 ps
     - −37.3 ps
     - 0
     - −
     - 58.8%
     - d09c92e
   * - 011 detailed route, first, lost to the fill
     - detailed route
     - −
     - −
     - −
     - 0
     - 0
     - 58.8%
     - d09c92e
   * - 011 detailed route and final (fill only, ECO stopped)
     - final, GDS and views
     - −45.6 ps
     - −867.9 ps
     - −40.3 ps
     - 0
     - 0
     - 58.8% before fill
     - 6b1438a
   * - 012 tree buffers beyond the macros (stopped at global route)
     - global route, before repair
     - −121.0 ps
     - −15,495.7 ps
     - −13.6 ps
     - 0
     - −
     - −
     - fd1e4ad
   * - 013 release clone with reset gates, ECO and sign-off
     - final, GDS, views, sign-off
     - −4.5 ps
     - −10.4 ps
     - −20.4 ps
     - 0
     - 0
     - 58.9% at global route
     - aa9db06
   * - 014a ECO with clock corrections, slew first
     - final, GDS, views, sign-off
     - +0.6 ps
     - 0
     - −24.5 ps
     - 0
     - 0
     - 58.9% at global route
     - 28774d0
   * - 014b ECO with changed nets estimated again
     - final, GDS, views, sign-off
     - −14.3 ps
     - −141.7 ps
     - +3.2 ps
     - 0
     - 0
     - 58.9% at global route
     - ce1bcbe
   * - 014c ECO with setup margin and slew on extracted wires
     - final, GDS, views, sign-off
     - +1.4 ps
     - 0
     - +3.9 ps
     - 0
     - 0
     - 58.9% at global route
     - 9d28009
   * - 015 clean build, repairs in order, ECO rounds
     - final, GDS, views, sign-off
     - +20.1 ps
     - 0
     - +10.5 ps
     - 0
     - 0
     - 59.0% at global route
     - 213bf9b
   * - 016 global route twice from run 015's clock tree, step by step
     - global route
     - +4.5 ps
     - 0
     - −11.9 ps
     - 0
     - −
     - 59.0%
     - 8813062 and a probe copy of flow/grt.tcl
   * - 016 ECO rounds on run 015's routed database, replayed edits
     - ECO, filled (scratch)
     - +20.1 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - −
     - 8db720b
   * - 016 second build of the fixed flow, to global route
     - global route
     - +10.0 ps
     - 0
     - +5.0 ps
     - 0
     - −
     - 59.1%
     - c57def1
   * - 016 release build of 8db720b, stopped in the ECO's second fallback
     - ECO round 2
     - −55.5 ps
     - −375.7 ps
     - −12.2 ps
     - 0
     - 0
     - 59.1% at global route
     - 8db720b
   * - 017 release build of 920b1ca, one ``make signoff`` from an empty folder, sign-off fails clocks
     - sign-off command passed
     - +20.5 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 59.1% at global route
     - 920b1ca
   * - 018 release 1.0.1 of 67542d9, clock rounds, one ``make signoff`` from an empty folder, SIGNOFF PASS and ``--release`` pass
     - sign-off command passed
     - +20.3 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 59.1% at global route
     - 67542d9
   * - 019 second build of ``release-1.0.1`` from an empty folder, SIGNOFF PASS, equal GDS, netlist and SPEF; pacing part of the bench, taken out since the bench is locked
     - sign-off command passed
     - +20.3 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 59.1% at global route
     - 8582093
   * - 020 the two release builds' databases compared, no build; they differ in the numbering of two pin access classes of the hold buffer
     - −
     - −
     - −
     - −
     - −
     - −
     - −
     - 8582093
   * - 021 clean build of main (68b3acd), one ``make signoff`` from an empty folder, SIGNOFF PASS, the release's GDS, netlist and SPEF
     - sign-off command passed
     - +20.3 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 59.1% at global route
     - 68b3acd
   * - 022 scan chains cut from a walk down each clock's tree and the tree's constraints read after the placement estimates, on release 1.0.1's placement, judged at the clock tree stage and global route, by hand; 6,590 hold and delay cells after global route against 10,088
     - global route
     - +10.4 ps
     - 0
     - −18.8 ps
     - 0
     - −
     - −
     - 3f53d47, with ``flow/scan.tcl`` and ``flow/cts.tcl`` of aa06dfe and global route reading its constraints again
   * - 023 clean build of aa06dfe, ``make signoff SIGNOFF_FLAGS=--record``: every group but ``rebuilt`` passes, 6,927 hold and delay cells and 78,102 logic cells routed, 96.139 mW
     - sign-off command passed
     - +20.5 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - −
     - aa06dfe
   * - 024 the ECO's first fallback made to run on a copy of run 023's routed database, with a stand-in that stops the changed-net route: every signal net routed on its guides with no marker, and the ECO ends 0.1 ps under its hold aim
     - ECO
     - +20.3 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - −
     - aa06dfe
   * - 025 build of the mended RTL (stash retry, member write forwarding, reply hold) with ``scan_en`` timed in shift mode; global route clean, detailed route stopped in iteration 3 with 2,573 violations, no sign-off
     - detailed route, stopped
     - +10.3 ps at global route
     - 0
     - +10.6 ps at global route
     - 0
     - 2,573 after iteration 2
     - 58.2% at global route
     - f294afb
   * - 026 build of the mended RTL's stage inputs: detailed route ended with no violation after seven iterations, the ECO still routing its second round at the landing time, no sign-off
     - ECO, unfinished
     - −26.5 ps routed, before the ECO
     - −231.7 ps
     - −1.7 ps routed, before the ECO
     - 0
     - 0 after detailed route
     - −
     - 79dd27b
   * - 027 ECO of run 026's routed database with the scan enable nets routed again, final database, views and full sign-off
     - sign-off command passed
     - +20.1 ps final
     - 0
     - +11.4 ps final
     - 0
     - 0 after the ECO
     - 58.4% final
     - f6af33a
   * - 028 ``make signoff`` over run 027's build on main, with every own check, and a release build from an empty folder that repeated run 026's routed DEF and SPEF, ended in the ECO
     - signed off
     - +20.1 ps final
     - 0
     - +11.4 ps final
     - 0
     - 0 after the ECO
     - 58.4% final
     - 491b7c0
