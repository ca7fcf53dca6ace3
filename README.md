# Orthez-MCD

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one port of a 200 GbE RDMA NIC. It looks up each
UD packet's IPv4 group and partition key in a cuckoo table, walks the group's member list, and sends one copy of
the payload with its GRH to the DMA write engine for every member QP, requesting one receive WQE per copy on
the fabric clock. It also carries the NIC's 512-bit host write bus and sideband across the block in exactly two
cycles. It is one flat block, `orthez_mcd`, on ASAP7 at 1.1 GHz, with 13 SRAM macros and about 61,000 cells.

![orthez_mcd after routing](doc/images/orthez_mcd_final.png)

The block is routed to GDS with its hand-off views, and its RTL is frozen (below). It is **not signed off**:
the latest whole `signoff run` (run 014c, the ECO of commit 9d28009 on the routed database of run 013) gave
SIGNOFF FAIL. Setup, hold, the clocks, the mutants and every layout group pass. The electrical group stays
open on a few pins over Liberty's slew limit. The slack and clocks groups fail only because their pending
rows, from run 013, had nothing left to cover, and those rows are removed. Every open item stands in
`signoff/pending` and in the table below with its figure and cause.

## RTL freeze

The RTL is frozen at commit a05fc32, the command queue correction. Later work changes the bench, the
constraints and the flow only. Since run 013, synthesis puts every synchronous reset through a kit AND or OR
cell at the flop's D, with the RTL unchanged. The die measures 289.44 x 146.88 um (42,513 um2), with a core of 285.12 x
142.56 um at 2.16 um from each edge, measured on the floorplan of run 011, so that the outline can join the
limits.

## Targets and results

Figures from a typical-only SRAM model (every path to or from a macro) are estimates. Timing figures are
from the final database of run 014c (the ECO of commit 9d28009 on run 013's routed database, built from
commit aa9db06) with extracted parasitics, as `signoff run` read them, unless the row says otherwise.

| target | specification | measured | closed | run, commit |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | WNS +1.4 ps, TNS 0 | yes | run 014c, 9d28009 |
| feedthrough output budget | 455 ps | met | yes | run 014c, 9d28009 |
| fabric clock | 1,000 ps | met at both corners | yes | run 014c, 9d28009 |
| hold at SS and FF | 8 ps uncertainty | +3.9 ps at FF, +34.3 ps at SS | yes | run 014c, 9d28009 |
| clock plan (project's own) | skew 120 ps, insertion 550 ps at SS | core_clk 345 to 452 ps, skew 107 ps at SS, 85 ps at FF; fab_clk skew 4 ps | yes | `make check-clocks`, run 014c |
| registers on port paths | within 5% of the period of the mean | 33.8 ps from the mean at SS, none of 1,871 over | yes | sign-off clocks, run 014c |
| clock-pin slew | 60 ps at TT | 54.0 ps at the worst pin | yes | sign-off clocks, run 014c |
| slew | Liberty's 320 ps | 4 pins over at SS (562 ps at worst, on a net routed round the payload macros), 2 at TT, 20 at FF | open | sign-off electrical, run 014c |
| port buffers | a buffer at each port | every port | yes | sign-off electrical, run 014c |
| first copy descriptor, idle block | at most 11 cycles | 9 (IHL 5), 11 (IHL 15) | yes, bench | bench run latency, d141e14 |
| 1,024-byte packets to four QPs | 136 cycles a packet | 136 | yes, bench | bench run workload, run 014c |
| feedthrough | exactly two cycles | two, every cycle and through both resets | yes, bench | every bench run, d141e14 |
| configuration commands | as the interface specification gives them | every IHL and command count, and refused packets followed by good ones, pass | yes, bench | bench run config, a05fc32 |
| SLVT share | at most 32% of cells | 1.5% (1,220 of 80,976) | yes | `make check-slvt`, run 014c |
| starting utilization, outline | 53%, 2:1 | 53.1%, 285.12 x 142.56 um core; 58.9% at global route | yes | floorplan check, run 013 |
| cells | about 50,000 | 62,755 after synthesis (1.26 times), 80,976 logic cells routed | within the 1.5 limit | sign-off size, run 014c |
| routing | M1 to M7, grid on M8 and M9 | no router marker after the ECO | yes | run 014c |
| DRC, LVS | the kit's deck, no error class beyond a stock block's | DRC passes; LVS passes (metal traced to pins, macros as their LEF) | yes | sign-off, run 014c |
| power at the workload, static IR drop | 2.5% per rail | 96.3 mW (an estimate, the macros' share from their stated powers); IR passes | yes | sign-off, run 014c |
| scan | 16 chains, full scan | 16 chains of 76 to 1,024 flops; shift passes on the final netlist | yes | `make scan-check`, run 014c |
| four-state reset | no control output unknown after reset | passes on the final netlist | yes | `make reset-check`, run 014c |
| equivalence, crossings, structure, gate simulation | sign-off | pass | yes | sign-off, run 014c |
| coverage | 90% of lines and branches | lines 100%, branches 99.8%, no exclusion | yes | sign-off coverage, run 014c, 0b0f835 |
| mutants | 85% of 30, 70% of 20 control | 28 of 30 over all (93%), 16 of 20 in control logic (80%) | yes | sign-off mutants, run 014c, 0b0f835 |

The slew left open lies mostly on one two-pin net from west of the payload macros to their east. Routing takes
it round the macros, since only M6 runs east to west over them, and `repair_design` does not buffer it, since
it judges the net by its Steiner tree. The next step is a repeater at the macros' corner on such nets, placed
from the routed wire (run 014's record).

## Use

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it: the bench, mutants, the flow through placement, the early sign-off, the floorplan, scan and SLVT checks and the scan shift simulation on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into build/orthez_mcd |
| `make final views` | the clock tree, global and detailed route, ECO, the final database, netlist, SPEF, GDS, and the Liberty views, abstract and feedthrough pin order |
| `make signoff` | every result rebuilt, `signoff run` over all of it, and the project's own checks; it prints "signed off" only when all pass |
| `make scan-check` | shift through every scan chain of the final database (SCAN_STAGE names another) in Icarus |
| `make reset-check` | the four-state reset simulation in Icarus, of the synthesized netlist or RESET_NETLIST |
| `make check-clocks` | insertion delay, skew and port-register spread of each clock at both corners |
| `make check-floorplan`, `make check-slvt` | the floorplan, scan and SLVT targets |
| `make final-image` | the layout picture |
| `make model` | the two Murphi models of the protocol, outside CI |

Tools: the `signoff` command, which is the project's sign-off; Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog and KLayout; the ASAP7 kit with the OpenROAD-flow-scripts platform files, as installed on the
machine; and rumur from Debian for `make model`, which installs it when it is missing.

## Documents

- doc/spec.rst: the specification, with clocking and floorplan
- doc/interface.rst: ports, packets, commands, replies, counters, ordering and resets
- doc/design_review.rst: the review of the plan
- doc/verification.rst: the bench's runs and what each covers
- doc/models.rst: the Murphi models
- doc/floorplan.rst: the floorplan's sizes and margins
- doc/integration.rst: what the chip must provide around the block
- runs/: the table of runs and a record of each deciding run
