# Orthez-MCD

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one port of a 200 GbE RDMA NIC. It looks up each
UD packet's IPv4 group and partition key in a cuckoo table, walks the group's member list, and sends one copy of
the payload with its GRH to the DMA write engine for every member QP, requesting one receive WQE per copy on
the fabric clock. It also carries the NIC's 512-bit host write bus and sideband across the block in exactly two
cycles. It is one flat block, `orthez_mcd`, on ASAP7 at 1.1 GHz, with 13 SRAM macros and about 81,000 cells
after routing.

![orthez_mcd final layout: macros, cells, the two feedthrough register stages and the pins](doc/images/orthez_mcd_layout.png)

The picture is drawn by `make final-image` from the final database of release 1.0.1's build (run 017).
Green and yellow mark the feedthrough's first and second register stages. The routing picture of the same
database is runs/017-routing.png.

## Release 1.0.1

Release 1.0 (tag `release-1.0`, commit 8813062) does not rebuild from its own checkout. It was built stage
by stage, with two stamps written by hand and ECO rounds run outside make, and a clean checkout's `make
signoff` gave another global route and then stopped in the ECO with GRT-0703. Its README said that its
build was made from a clean clone by the committed scripts, which was not so.

Release 1.0.1 is to replace it with the same RTL (a05fc32), constraints, floorplan, bench and lock, and a
corrected flow. Its first build was one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder on
a clean clone of 920b1ca, at the default eight threads (run 017). Main's flow differs from release 1.0's in
these ways:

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
- The setup stamp holds the kit's files and the tools' builds, each stage writes its wall time and peak
  memory, and `make digests` lists each stage's output digests.

The build's final files have these digests, from scripts/content_digest.py, which `make digests` now runs
(sha256, the GDS without its timestamps and the SPEF without its date line, which give the time of writing):

| file | digest |
|---|---|
| final.gds | 5debb8ee0bd93df828e9ba582c093a56a2ef7f91818565c77f0e603f52cff10b |
| final.v | 9b7cc7b03c51741f570e543e7615ec4dae16c1e537805ab3e76fe1173c7b4f84 |
| final.spef | a3acae0e8412b301c3f249c5e7fc538ba6e6f18a5972767e7dbe9f36456864e8 |

Release 1.0.1 is not made, and the block is not signed off at main. The build reached GDS and every
view, and sign-off failed in two groups:

```
FAIL  clocks       15 of 16 items passed, 2156 s
        fail port_skew/func/SS/core_clk: 0.050273 ns (at most 0.04545), m_axis_tdata[209]$_DFF_P_/CLK at 0.4174, mean 0.3672; 111 of 1871 port registers over
SIGNOFF FAIL orthez_mcd (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record
```

`rebuilt` failed because the checkout still held release 1.0's views, and the views of this build are now
committed. The port-register spread is a real miss, and the project's own clock check failed with it
(skew 125 ps against 120). Release 1.0's tree met both (run 015); the ECO's clock corrections measure port
registers about their own mean, which is not sign-off's, and none was moved. So no `--release` run was
made and no tag was set. The digests above are the first build's; the second build that would repeat them
has not run.

| target | specification | run 017 build of 920b1ca | closed |
|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | WNS +20.5 ps, TNS 0 (+185 ps at TT, +241 ps at FF) | yes |
| hold at SS, TT and FF | 8 ps uncertainty | +7.6 ps at FF, +17.9 ps at TT, +29.2 ps at SS, in both modes | yes |
| registers on port paths | within 5% of the period of the mean | 50.3 ps from the mean at SS (bound 45.5), 111 of 1,871 over | no |
| clock plan (project's own) | skew 120 ps, insertion 550 ps at SS | core_clk 327 to 452 ps, skew 125 ps at SS; fab_clk skew 3 ps | no |
| SLVT share | at most 32% of cells | 1.5% (1,221 of 81,893) | yes |
| scan, four-state reset, floorplan | as below | pass on the final netlist and database | yes |
| other sign-off groups | sign-off | 27 groups pass, among them slack, electrical, drc, lvs, ir, power (96.4 mW, an estimate), bench, coverage and mutants | yes |

The table under Targets and results keeps release 1.0's figures, which no checkout rebuilds.

## RTL freeze

The RTL is frozen at commit a05fc32, the command queue correction. Later work changes the bench, the
constraints and the flow only. Since run 013, synthesis puts every synchronous reset through a kit AND or OR
cell at the flop's D, with the RTL unchanged. The outline is frozen with it: a die of 289.44 x 146.88 um
(42,513 um2) and a core of 285.12 x 142.56 um at 2.16 um from each edge, which the floorplan script writes as
fixed figures. The floorplan document gives their derivation.

## Targets and results

Figures from a typical-only SRAM model (every path to or from a macro) are estimates. The figures below are release
1.0's, from the final database of run 015 (commit 213bf9b), which was built stage by stage and which a clean
checkout does not rebuild, with extracted parasitics as `signoff run` read them, unless the row says
otherwise. "Closed" means closed on that database.

| target | specification | measured | closed | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | WNS +20.1 ps, TNS 0 (+139 ps at TT, +188 ps at FF) | yes | sign-off slack, run 015 |
| feedthrough output budget | 455 ps | +53.1 ps at SS on the worst bit | yes | sign-off slack, run 015 |
| fabric clock | 1,000 ps | met at every corner | yes | sign-off slack, run 015 |
| hold at SS, TT and FF | 8 ps uncertainty | +10.5 ps at FF, +20.3 ps at TT, +29.7 ps at SS, in both modes | yes | sign-off slack, run 015 |
| clock plan (project's own) | skew 120 ps, insertion 550 ps at SS | core_clk 310 to 392 ps, skew 83 ps at SS; fab_clk skew 5 ps | yes | `make check-clocks`, run 015 |
| registers on port paths | within 5% of the period of the mean | 35.1 ps from the mean at SS (bound 45.5), none of 1,871 over | yes | sign-off clocks, run 015 |
| clock-pin slew | 60 ps at TT | 46.4 ps at the worst pin | yes | sign-off clocks, run 015 |
| slew and capacitance | Liberty's 320 ps and 23.04 fF | 0 pins over at every corner and mode; worst 313 ps at SS | yes | sign-off electrical, run 015 |
| port buffers | a buffer at each port | every port | yes | sign-off electrical, run 015 |
| first copy descriptor, idle block | at most 11 cycles | 11, the worse of IHL 5 (9) and IHL 15 (11) | yes, bench | bench run latency, run 015 |
| 1,024-byte packets to four QPs | 136 cycles a packet | 136 | yes, bench | bench run workload, run 015 |
| feedthrough | exactly two cycles | two, every cycle and through both resets | yes, bench | every bench run, run 015 |
| SLVT share | at most 32% of cells | 1.4% (1,166 of 80,999) | yes | `make check-slvt`, run 015 |
| starting utilization, outline | 53%, 2:1, die at most 42,520 um2 | 53.4%, 285.12 x 142.56 um core, die 42,513 um2 | yes | floorplan check and sign-off goals, run 015 |
| cells | about 50,000 | 62,755 after synthesis (1.26 times), 80,999 logic cells routed | within the 1.5 limit | sign-off size, run 015 |
| routing | M1 to M7, grid on M8 and M9 | no router marker | yes | sign-off routing, run 015 |
| DRC, LVS | the kit's deck, no error class beyond a stock block's | DRC passes; LVS passes (metal traced to pins, macros as their LEF) | yes | sign-off, run 015 |
| power at the workload, static IR drop | 2.5% per rail | 96.5 mW (an estimate, the macros' share from their stated powers); 0.87% on VDD, 0.86% on VSS | yes | sign-off power and ir, run 015 |
| scan | 16 chains, full scan | 16 chains of 76 to 1,024 flops; shift passes on the final netlist | yes | `make scan-check`, run 015 |
| four-state reset | no control output unknown after reset | passes on the final netlist | yes | `make reset-check`, run 015 |
| equivalence, crossings, structure, gate simulation | sign-off | pass | yes | sign-off, run 015 |
| coverage | 90% of lines and branches | lines 100%, branches 99.8%, no exclusion | yes | sign-off coverage, run 015 |
| mutants | 85% of 30, 70% of 20 control | 28 of 30 over all (93%), 16 of 20 in control logic (80%) | yes | sign-off mutants, run 015 |
| hand-off views | LEF, Liberty at SS, TT and FF, SDC of each mode, pin order | release 1.0's are under its tag; views/ at main holds run 017's build, whose LEF and pin order equal release 1.0's | yes at the tag | sign-off rebuilt and `make check-views`, runs 015 and 017 |

Open:

- Release 1.0.1. The port registers' spread about sign-off's mean and the clock skew must be closed in the
  flow, then one clean build with `--record`, the views, `--release` and the tag, and a second clean build
  of the tag with the same digests. Each build takes about four hours here, and detailed route peaks at
  33 GB, so the two cannot overlap.
- Whether the whole build repeats. Two builds gave equal files through the clock tree, equal global and
  detailed route logs and route SPEF equal but for its date (runs 016 and 017). Their `grt.odb` and
  `route.odb` differ in one stored count, not traced, and no second build has reached the ECO or the GDS.
- DRT-1231 stops the ECO's first routing session at `u_table.u_engine.status_decided[1]/SI` in every build
  of the current flow, and the retry routes clean, which costs about 30 minutes. Its cause is not found.
- The ECO's first fallback, which routes every signal net on the replayed guides, has not run on this design.
- The placement, clock tree and global route stages read the constraints before their parasitics, so their
  port budgets count from a register chosen without wires.
- Known weaknesses from run 015's record: a round's reading of hold after its threshold-voltage swaps
  differed from the next extraction's, and the bench's pacing rule (a packet that misses gives back its room
  by its last beat) was not seen to fail on its own.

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
