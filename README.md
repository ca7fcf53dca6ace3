# Orthez-MCD

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one port of a 200 GbE RDMA NIC. It looks up each
UD packet's IPv4 group and partition key in a cuckoo table, walks the group's member list, and sends one copy of
the payload with its GRH to the DMA write engine for every member QP, requesting one receive WQE per copy on
the fabric clock. It also carries the NIC's 512-bit host write bus and sideband across the block in exactly two
cycles. It is one flat block, `orthez_mcd`, on ASAP7 at 1.1 GHz, with 13 SRAM macros and 77,700 logic cells
after routing on main (run 027).

![orthez_mcd final layout: macros, cells, the two feedthrough register stages and the pins](doc/images/orthez_mcd_layout.png)

The picture is drawn by `make final-image` from the final database of main's build of the mended RTL (run
027). Green and yellow mark the feedthrough's first and second register stages. Release 1.0.1's routing
picture is runs/018-routing.png.

## Releases

Each release is named by its commit. A clone holds no tags, so nothing here relies on one.

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | 8813062 | 015 | first release; its build does not repeat from its own checkout |
| 1.0.1 | 8582093 | 018, 019, 021 | the same RTL, constraints and floorplan with a corrected flow that one `make signoff` rebuilds from an empty build folder; views and runs/signoff.csv from run 018 |

Release 1.0.1 has three faults of the RTL that main mends. Main's layout of the mends is signed off: on
491b7c0, `make signoff` over the build folder of runs 026 and 027 printed SIGNOFF PASS and passed every own
check (run 028). It is no release, since that build restarted at the ECO from run 026's routed database rather
than running as one `make signoff` from an empty build folder. Such a build takes about 7.4 hours from the
stage times of runs 026 to 028, more than one session holds before its landing time. Release 1.0.1 stays
buildable from its own commit.

## Main after release 1.0.1

Main mends three faults of the RTL (f294afb), which release 1.0.1 still has:

- With both stash entries in use, a retry always took entry 0, so the stash could stay full for good and
  every later add of a new key was refused. Each arming of a retry now tries every stash entry in use once,
  entry 0 before entry 1.
- A member write was finished when it was accepted, before it reached its bank, so a later command of the
  same packet, such as an add of a group over the written entries, could overtake it, and copies went to the
  entries' old QPs. A walk read of the entry that a write waits to land now takes the waiting entry.
- A reply could leave before the copies of a data packet that was looked up before its command took effect,
  since a packet's record waits for its header checks as well as its lookup. The reply is now held until every
  data packet admitted before it has its record in the packet queue or is dropped.

The bench passes with the mends, with the first copy at 11 cycles and 136 cycles a packet. Its `table`,
`config` and `changes` runs each end with a part that fails on release 1.0.1's RTL, one for each fault, as the
verification document lists them. The reply order part sends its late packet in eight rounds, so that it lands
in each of the four packet-context records, and the sign-off's mutant 101, which takes away one record's reply
hold, is caught (58de8f2). With the new parts, lines and branches are covered at 100% and the mutants reach 28
of 30 over all and 17 of 20 in control logic (CI on a clean clone of 58de8f2).

Main's shift constraints time `scan_en` (66655ba). Release 1.0.1's held it at 1 by case analysis in shift
mode and at 0 in functional mode, so no path from the pin was timed. It is now timed against both tester
clocks with its 4,000 ps budget, and its paths to the other clock's flops are bounded to one period of the
clock that they reach. On run 027's final database with extracted parasitics, its paths read +4,559.0 ps of
setup at SS and +94.8 ps of hold at FF, from a probe script outside the repository that ran the shift
constraints, one corner a session. The sign-off's shift mode times the same paths. The integration manual
gives the shift budget and the settling rule before a capture edge, and the committed shift constraint view
times `scan_en` (b3417c9).

The interface specification, the specification and the integration manual were corrected where they
disagreed with the design or left it open: the order of drop reasons, the checks made at the admission beat,
the descriptors that wait with `m_axis_tready` low, the ordering of replies, lookups and walks, the reset
figures of the WQE FIFO, and some smaller gaps.

The mended RTL was laid out in two runs. A build of its stage inputs from an empty build folder on a clean
clone of 79dd27b placed, built the clock tree and routed with no violation (run 026), and its ECO did not end in
that session. Run 027 restarted that build folder at the ECO. Round 2's changed-net route stopped three times
at DRT-1231, each time at the scan enable pin of a flop on a `scan_en` leaf net that the ECO had not changed,
so since f6af33a the ECO routes every net with a scan enable pin again with the changed nets. Round 2 then
routed 3,130 nets clean in one session, and rounds 3 to 5 changed threshold voltages only. Its views were
committed as b3417c9. On 491b7c0 over the same build folder, `make signoff SIGNOFF_FLAGS=--record` printed
`SIGNOFF PASS orthez_mcd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`, passed
every own check and printed "signed off" (run 028). Targets and results gives its figures. The ECO is a stage
of the flow, and no ECO script or metal patch stands outside it for release 1.0.1's layout, so the mends leave
none to keep.

Main also holds the hold and clock tree work that followed release 1.0.1, on release 1.0.1's RTL. Since aa06dfe
the scan chains are cut again after the clock tree from a walk down each clock's tree, and the clock tree
stage reads its constraints after its placement estimates. On release 1.0.1's placement this took the hold and
delay cells at the clock tree stage from 8,603 to 5,566 (run 022). `make classify` sorts a database's cells by
what they serve and `make power-split` splits the sign-off's power by those classes. The figures below come
from one build of aa06dfe (run 023). Main has since moved each chain's ends to the flops nearest its scan pins
(f897619) and repairs hold to zero at the clock tree stage (656a3db). These were judged at the clock tree
stage and global route (runs 022 and 025), and the mended RTL's build (runs 026 to 028) carries them.

| figure | aim | release 1.0.1, run 018 | aa06dfe, run 023 | mended RTL, runs 027 and 028 | met on main |
|---|---|---|---|---|---|
| hold and delay cells, final database, `make classify` | at most 5,000 | 10,621 | 6,927; 4,722 after global route with 656a3db's margin, on release 1.0.1's placement (run 022); 4,871 after global route of the mended RTL (run 025) | 5,867, of which 996 from the ECO | no |
| logic cells routed | at most 76,000 | 81,809 | 78,102; 75,716 after global route with 656a3db's margin (run 022); 76,595 after global route of the mended RTL (run 026) | 77,700 | no |
| power at the workload, sign-off (estimate) | under 96.5 mW | 96.497 mW | 96.139 mW, 0.419 mW less in hold and delay cells | 96.280 mW, 1.454 mW of it in hold and delay cells | yes |
| setup at SS, hold at FF | +15 ps, +5 ps | +20.3 ps, +10.4 ps | +20.5 ps, +5.3 ps | +20.1 ps, +11.4 ps | yes |
| `core_clk` skew and insertion at SS | 120 ps, 550 ps | 113 ps, 326 to 439 ps | 97 ps, 338 to 435 ps | 101 ps, 320 to 421 ps | yes |
| port registers about the mean | 45.5 ps | 39.9 ps at SS | 35 ps at SS, 34 ps at FF | 31.0 ps at SS, 28.5 ps at FF (sign-off clocks) | yes |
| scan chains | 15 of 1,023 or 1,024 flops on `core_clk`, 76 on `fab_clk` | as bound | as bound, cut from the clock tree; shift passes through all 16 | as bound; shift passes through all 16 | yes |
| SIGNOFF PASS, own checks | every check | pass | sign-off fails only `rebuilt`, since the views were not renewed, and the nine other steps of `make signoff` pass | SIGNOFF PASS and every own check | yes |

Open on main:

- Main has no release. Its signed-off layout restarted at the ECO from run 026's routed database. One `make
  signoff` from an empty build folder takes about 7.4 hours from the stage times of runs 026 to 028 (global
  route 3,706 s, detailed route 8,040 s, the ECO 7,148 s, the sign-off command 4,689 s), more than a session
  holds before its landing time. The build that run 028 started on a clean clone of 491b7c0 with an empty
  folder gave run 026's databases through the clock tree, a routed DEF and SPEF equal to run 026's, and run
  027's ECO lines, edits and first routing iteration, and was ended at the landing time in round 2 of the
  ECO. No build has run the flow of f6af33a from an empty folder to its end.
- Why global route's setup repair and detailed route take two to three times run 023's time for the mended
  RTL was not traced (runs 025 and 026). Global route begins at -245.1 ps of setup at SS over 814 endpoints.
- The sign-off command's clocks and SDC audits took 4,686 and 4,689 s in run 028, against 26 minutes for all
  of run 021's sign-off. Why was not traced.
- The feedthrough outputs keep +24.3 ps of setup at SS on the worst bit, against +52.8 ps on release 1.0.1.
  Why they lost 28.5 ps was not traced.
- The worst slew is 319.6 ps at FF against Liberty's 320 ps, at the scan enable pin of a copy queue clock
  gate copy (run 028).
- DRT-1231's cause is not found. Pin access finds an access point for every pin, and the router stops later
  at a pin of a net that it rips up with its old wires. Routing the scan enable nets from their guides
  removed the stops of run 027, but a stop at another pin still costs a session, and release 1.0.1's builds
  stopped at a scan input pin. The scan enable nets add 791 nets to each round's route, which took round 2
  from 5,392 to 13,224 violations after the first iteration, and 4,973 s.
- The timing models are those of functional mode and have no arc on `scan_en`. The figures for `scan_en` in
  shift mode above come from a probe script outside the repository, not from a sign-off report.
- The bench's three fault parts have limits, which the verification document lists: the stash retry part
  rests on six rounds, the member write part is fitted to the present pipeline timing and writes one entry,
  and the reply order part has one timing. The reference model takes a configuration packet to hold its
  record until about 16 cycles before its reply, which is wrong when the reply waits behind many copies.
- From reading the RTL for the mends: a reply's snapshot also holds it for packets admitted after its
  command's first write, which is later than the rule needs, and `retry_armed` can stay set with nothing left
  to try, so that a later add that lands in the stash starts a retry without a delete. Neither was changed.
- The Murphi models were not updated for the mends and `make model` was not run. The table model still
  retries the first valid stash entry alone, and the message model makes a lookup's result and its record
  one step, so neither can show the stash retry or the reply order fault.
- Input port paths are over-repaired for hold. Their hold is checked against one reference register with no
  reconvergence pessimism removed, and the placement estimates misjudge the routed registers' arrival, so in
  release 1.0.1's final database 565 of 869 input ports kept 30 ps or more of hold slack at FF (run 022). In
  run 023's, 254 of the 970 endpoints behind input ports still did (run 023).
- The ECO's first fallback ran once, on a copy of run 023's routed database with the changed-net route
  stopped by a stand-in. It routed every signal net with no marker, and the ECO then ended at +4.9 ps of hold
  at FF, 0.1 ps under its aim (run 024). The last fallback has not run.
- The dummy loads stay. Without them the clock tree stage's skew at SS rose from 87 to 91 ps and it added 53
  hold buffers, for 316 fewer logic cells (run 022). They were not judged one by one.
- The gate copies stay. With 24 flops a copy instead of 16, 122 fewer copies were made, since the 12 um span
  bounds most of them, and the clock tree stage had 130 more logic cells (run 022).
- The gate tree's root net runs round the macro row, 45 um more than a straight route, with a leg on M2 and
  M3 below the clock layers (run 022). Why global route put that leg there was not traced.

## Release 1.0.1

Release 1.0 (commit 8813062) does not rebuild from its own checkout. It was built stage
by stage, with two stamps written by hand and ECO rounds run outside make, and a clean checkout's `make
signoff` gave another global route and then stopped in the ECO with GRT-0703. Its README said that its
build was made from a clean clone by the committed scripts, which was not so.

Release 1.0.1 replaces it with the same RTL (a05fc32), constraints, floorplan, bench and lock, and a
corrected flow. It was built by one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder on a
clean clone of 67542d9, at the default eight threads (run 018). Its views and runs/signoff.csv were then
committed as 8582093, which changes no stage input, and on that commit over the same build folder `make
signoff` printed SIGNOFF PASS with every own check passing and `signoff run signoff/orthez_mcd.toml
--release` printed SIGNOFF PASS. A second `make signoff` on another
clean checkout of 8582093, with another empty build folder, printed SIGNOFF PASS with the same figures and
final files (run 019). The flow differs from release 1.0's in these ways:

- The clock tree stage repeats. It mirrored cells at the end of its session, where the same command gave
  another result in a second build from the same placement, and now mirrors them right after it reads its
  database, as global route does (run 016).
- The ECO's repairing session never opens the global router. A second session replays the repair as plain
  database edits inside the global router's incremental mode and routes the changed nets. DRT-1231 is
  retried with the stopped pin's net, other routing failures fall back first to routing every signal net on
  the replayed guides and then to a new global route, and no ECO database is saved with an unwired net
  (runs 016 and 017).
- The ECO's rounds aim at +15 ps of setup and +5 ps of hold instead of zero (run 017).
- The ECO, the final reports, the views and `make check-clocks` read the parasitics before the constraints,
  so that each port budget's reference pin is the register nearest the routed mean, as in sign-off. Read
  the other way, the ECO judged a scan input's hold 31 ps too well, and it missed by 1.3 ps in sign-off
  (run 017).
- The ECO measures each register's clock as sign-off does, midway between its early and late arrival and
  about the mean of every register of the clock. It corrects the tree in clock rounds that only change
  threshold voltages on the tree, so they route nothing: late drivers and the leaf buffers of late port
  registers go to SLVT, and the parents of early port registers' leaves go to RVT. Run 017's build, which
  measured port registers about their own mean, failed sign-off's port-register spread at 50.3 ps and the
  project's skew bound at 125 ps (run 018).
- The setup stamp holds the kit's files and the tools' builds, each stage writes its wall time and peak
  memory, and `make digests` lists each stage's output digests.

Two builds of 8582093, each one `make signoff` on its own clean checkout with its own empty build folder,
on the same machine, gave final files with equal digests, from scripts/content_digest.py, which `make digests`
runs (sha256, the GDS without its timestamps and the SPEF without its date line, which give the time of
writing):

| file | digest, first build (run 018) and second build (run 019) |
|---|---|
| final.gds | fc1adc542f5e5eb9454b6efed8bf981eba10e58d654ec8cfeb14e6da343cfd1c |
| final.v | 6277c74085f381fe7de10a8e24d8293c9b0ebcf529921aa25ac9d52abcb886d6 |
| final.spef | a98be06837d0a319e389853f7de5ade393391f2f317ae90aec6c1441e8ebc365 |

The second build printed SIGNOFF PASS with the `rebuilt` and `record` checks passing and every own check
passing (run 019). Its ECO rounds printed the first build's lines, every SPEF along the way was equal, and so
was every file through the clock tree. The databases from global route on differ where pin access numbered two
classes of the hold buffer in another order. Every instance's preferred access points, the extracted nets, the
netlist and the shapes are equal (run 020). The flow took 13,149 s (3 hours 39 minutes) alone on this machine,
and 15,220 s in the first build, which shared the machine with another build for two hours.

Main at 68b3acd differed from 8582093 in one comment of flow/eco.tcl, in documents, in the bench and in the stage
stamps, which now also hold the sign-off command's SDC procedures that the constraints source, so that a new
version of them makes the stages from placement on run again. The bench is locked with the pacing part of its
`backpressure` run (commit 368ffb6), which catches three faults of the model's pacing rule and the payload
buffer manager's mutant that no other run catches (run 019). One `make signoff`
from an empty build folder on a clean clone of main (68b3acd) printed SIGNOFF PASS with every own check
passing (run 021). It gave the GDS, netlist and SPEF digests above, and every figure of the sign-off's report
but the RTL simulation time and every text report of the flow were equal to the second build's. Main has
since changed the flow, the constraints and the RTL, so run 021's figures do not stand for it.

Open on release 1.0.1:

- Release 1.0.1's RTL has the three faults that main mends (Main after release 1.0.1), and its sign-off
  times no path from `scan_en`.
- The databases of two builds differ from global route on where global route's pin access numbered two
  pin access classes of the hold buffer in another order. Every instance's class and preferred access
  points in the final database are equal, but one later table of the database that differs was not
  identified (run 020).
- DRT-1231 stops the ECO's first routing session at `u_table.u_engine.status_decided[1]/SI` in every build
  of the current flow, and the retry routes clean, which costs about 40 minutes. Its cause is not found.
- The ECO's first fallback, which routes every signal net on the replayed guides, has not run on this design.
- The placement, clock tree and global route stages read the constraints before their parasitics, so their
  port budgets count from a register chosen without wires.
- Why the routed gate tree's root net `clknet_0_core_clk` leaves the clock layers (165 um of wire for pins
  121 um apart) was not traced (run 018).
- Known weakness from run 015's record: a round's reading of hold after its threshold-voltage swaps
  differed from the next extraction's.
- The pacing part of the bench misses a release of room delayed by less than about 20 cycles and sends
  IHL 5 headers only (the verification document gives its limits). Two mutants over all and three in control
  logic survive, and the verification document gives, from reading the RTL, why each of them changes no output.
- No sign-off of release 1.0.1's build has run with the locked bench that holds the pacing part. Run 019
  ran its design, bench, coverage, gate simulation and mutant groups over release 1.0.1's netlist, and the
  full sign-off of run 023's build passed every group with it but `rebuilt`.

## RTL freeze

Release 1.0.1's RTL is frozen at commit a05fc32, the command queue correction. Main's RTL is frozen at
f294afb, which adds to it the mends of the stash retry order, the member write forwarding and the reply hold.
Runs 026 and 027 laid it out, and `make signoff` signed it off with every own check passing (run 028).
Since run 013, synthesis puts every synchronous reset through a kit AND or OR cell at the flop's D, with the
RTL unchanged. The outline is frozen with it: a die of 289.44 x 146.88 um (42,513 um2) and a core of 285.12 x
142.56 um at 2.16 um from each edge, which the floorplan script writes as fixed figures. The floorplan
document gives their derivation.

## Targets and results

Figures from a typical-only SRAM model (every path to or from a macro) are estimates. The figures are main's,
on the mended RTL, from the final database of the build of runs 026 and 027, as `make signoff` read them on
491b7c0 with extracted parasitics (run 028), unless the row says otherwise. "Closed" means closed on that
database. The last column gives release 1.0.1's figure from run 018, which the second build of 8582093 (run
019) and the build of main at 68b3acd (run 021) gave again.

| target | specification | main, runs 027 and 028 | closed | how measured | release 1.0.1, run 018 |
|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | WNS +20.1 ps, TNS 0 (+172.0 ps at TT, +228.7 ps at FF) | yes | sign-off slack | +20.3 ps (+183 at TT, +241 at FF) |
| feedthrough output budget | 455 ps | +24.3 ps at SS on the worst bit (+132.5 ps at TT, +184.4 ps at FF) | yes | sign-off slack | +52.8 ps |
| fabric clock | 1,000 ps | met at every corner | yes | sign-off slack | met |
| hold at SS, TT and FF | 8 ps uncertainty | +31.7 ps at SS, +20.2 ps at TT, +11.4 ps at FF, in both modes | yes | sign-off slack | +28.4, +22.2, +10.4 ps |
| `scan_en` in shift mode | 4,000 ps against each tester clock | timed; every shift-mode path has at least +597.7 ps of setup at SS | yes | sign-off slack | not timed |
| clock plan (project's own) | skew 120 ps, insertion 550 ps at SS | core_clk 320 to 421 ps, skew 101 ps at SS; fab_clk skew 5 ps | yes | `make check-clocks` | 326 to 439 ps, 113 ps; 3 ps |
| registers on port paths | within 5% of the period of the mean | 31.0 ps from the mean at SS, 28.4 at TT, 28.5 at FF (bound 45.5), none of 1,881 over | yes | sign-off clocks | 39.9 ps at SS |
| clock-pin slew | 60 ps at TT | 51.4 ps at the worst pin | yes | sign-off clocks | 46.8 ps |
| slew and capacitance | Liberty's 320 ps and 23.04 fF | 0 pins over at every corner and mode; worst 319.6 ps at FF, 16.71 fF | yes | sign-off electrical | worst 303.5 ps at FF |
| port buffers | a buffer at each port | every port | yes | sign-off electrical | every port |
| first copy descriptor, idle block | at most 11 cycles | 11 | yes, bench | bench run latency | 11 |
| 1,024-byte packets to four QPs | 136 cycles a packet | 136 | yes, bench | bench run workload | 136 |
| feedthrough | exactly two cycles | two, every cycle and through both resets | yes, bench | every bench run | two |
| SLVT share | at most 32% of cells | 2.3% (1,765 of 77,700) | yes | `make check-slvt` | 1.8% (1,449 of 81,809) |
| starting utilization, outline | 53%, 2:1, die at most 42,520 um2 | 53.4%, 285.12 x 142.56 um core, die 42,513 um2 | yes | floorplan check and sign-off goals | the same |
| cells | about 50,000 | 62,956 after synthesis (1.26 times), 77,700 logic cells routed | within the 1.5 limit | sign-off size, `make check-slvt` | 62,755, 81,809 |
| routing | M1 to M7, grid on M8 and M9 | no router marker, 0 of 79,322 signal nets open, 0 shorts | yes | sign-off routing | no marker |
| DRC, LVS | the kit's deck, no error class beyond a stock block's | DRC passes on the 87 of 435 windows that the sign-off drew; LVS passes (metal traced to pins, macros as their LEF) | yes | sign-off drc and lvs | pass |
| power at the workload, static IR drop | 2.5% per rail | 96.28 mW (an estimate, the macros' share from their stated powers); 0.92% on VDD, 0.90% on VSS | yes | sign-off power and ir | 96.5 mW; 0.93%, 0.85% |
| scan | 16 chains, full scan | 16 chains of 76 to 1,024 flops; shift passes on the final netlist | yes | `make scan-check` | pass |
| four-state reset | no control output unknown after reset | passes on the final netlist | yes | `make reset-check` | pass |
| equivalence, crossings, structure, gate simulation | sign-off | pass | yes | sign-off | pass |
| coverage | 90% of lines and branches | lines 100% (1,247), branches 100% (648), no exclusion | yes | sign-off coverage | lines 100%, branches 99.8% |
| mutants | 85% of 30, 70% of 20 control | 28 of 30 over all (93.3%), 17 of 20 in control logic (85%) | yes | sign-off mutants | 28 of 30, 16 of 20 (17 of 20 with the pacing part, run 019) |
| hand-off views | LEF, Liberty at SS, TT and FF, SDC of each mode, pin order | views/ at b3417c9, from run 027's build; LEF and pin order unchanged from release 1.0.1 | yes | sign-off rebuilt and `make check-views` | at 8582093 |

## Use

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it: the bench, mutants, the flow through placement, the early sign-off, the floorplan, scan and SLVT checks and the scan shift simulation on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into build/orthez_mcd |
| `make final views` | the clock tree, global and detailed route, the ECO rounds, the final database, and the views: GDS, netlist, SPEF, LEF abstract, Liberty at SS, TT and FF, the SDC of each mode, the feedthrough pin order and the scan chain order |
| `make signoff` | every result rebuilt, `signoff run` over all of it, and the project's own checks; it prints "signed off" only when all pass. `SIGNOFF_FLAGS` adds `--record` or `--release` |
| `make copy-views`, `make check-views` | the built text views into views/ for a commit, and the committed LEF held against the GDS, the RTL's ports and the feedthrough pin order |
| `make scan-check` | shift through every scan chain of the final database (SCAN_STAGE names another) in Icarus |
| `make reset-check` | the four-state reset simulation in Icarus, of the synthesized netlist or RESET_NETLIST |
| `make check-clocks` | insertion delay, skew and port-register spread of each clock at both corners |
| `make check-floorplan`, `make check-slvt` | the floorplan, scan and SLVT targets |
| `make final-image`, `make routing-image` | the layout picture (macros, cells, feedthrough stages and pins) and the routing picture, of the final database or IMAGE_STAGE |
| `make model` | the two Murphi models of the protocol, outside CI |

Tools: the `signoff` command, which is the project's sign-off; Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and ImageMagick (for the layout picture); the ASAP7 kit with the OpenROAD-flow-scripts platform files, as installed on the
machine; and rumur from Debian for `make model`, which installs it when it is missing.

## Documents

- doc/spec.rst: the specification, with clocking and floorplan
- doc/interface.rst: ports, packets, commands, replies, counters, ordering and resets
- doc/design_review.rst: the review of the plan
- doc/verification.rst: the bench's runs and what each covers
- doc/models.rst: the Murphi models
- doc/floorplan.rst: the floorplan's sizes and margins
- doc/integration.rst: the integration manual: placement, pins and budgets, clocks, resets, feedthrough, power and scan
- doc/flow.rst: the flow's stages, repairs and margins
- views/: the text views that integration reads, generated by `make views` and copied by `make copy-views`
- runs/: the table of runs and a record of each deciding run
