# Orthez-MCD

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one port of a 200 GbE RDMA NIC. It looks up each
UD packet's IPv4 group and partition key in a cuckoo table, walks the group's member list, and sends one copy of
the payload with its GRH to the DMA write engine for every member QP, requesting one receive WQE per copy on
the fabric clock. It also carries the NIC's 512-bit host write bus and sideband across the block in exactly two
cycles. It is one flat block, `orthez_mcd`, on ASAP7 at 1.1 GHz, with 13 SRAM macros and about 61,000 cells.

![orthez_mcd after placement](doc/images/orthez_mcd_place.png)

The block is placed, with scan chains stitched, and meets its clock at placement. It is **not signed off**: the
clock tree and global route scripts have run on an earlier placement (runs 006 and 008), detailed routing has not
finished (run 009), and `signoff run` has not given SIGNOFF PASS. Open items stand in `signoff/pending` and in the table below.

## Targets and results

Figures from a typical-only SRAM model (every path to or from a macro) are estimates. "Placement" figures are
at the slow corner with ideal clocks and estimated wires, before the clock tree.

| target | specification | measured | closed | run, commit |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | WNS +15.1 ps, TNS 0 at placement | at placement only | runs 007, 4cf542d |
| fabric clock | 1,000 ps | within the block's WNS of +15.1 ps at placement | at placement only | runs 007, 4cf542d |
| hold at SS and FF | 8 ps uncertainty | +1.2 ps FF, +19.1 ps SS at global route, on the placement before the second repair | open, not routed | runs 008 |
| clock skew | (project's own check) | core_clk 203 ps at SS, from the clock gates' branches | open | runs 006 |
| first copy descriptor, idle block | at most 11 cycles | 9 (IHL 5), 11 (IHL 15) | yes, bench | bench run latency, 2de7cd7 |
| 1,024-byte packets to four QPs | 136 cycles a packet | 136 | yes, bench | bench run workload, 2de7cd7 |
| feedthrough | exactly two cycles | two, every cycle and through both resets | yes, bench | every bench run, 2de7cd7 |
| SLVT share | at most 32% of cells | 0.6% at placement | at placement only | runs 007, 4cf542d |
| starting utilization, outline | 53%, 2:1 | 53.1%, 285.12 x 142.56 um core | yes | floorplan check, 4cf542d |
| cells | about 50,000 | 61,048 after synthesis, 65,703 logic cells placed | over plan, within the 1.5 limit | runs 007, 4cf542d |
| static IR drop | 2.5% per rail | not analysed | open | |
| scan | 16 chains, full scan | 16 chains of 76 to 1,024 flops, clock-pure | stitched, shift not simulated | floorplan check, 4cf542d |
| four-state reset | no control output unknown after reset | none on the synthesized netlist | yes | `make reset-check` |
| mutants | 85% of 30, 70% of 20 control | 25 of 30 (83%), 14 of 20 control (70%) | control closed, all open | signoff/pending |
| configuration commands | as the interface specification gives them | a packet that ends in its admission beat, or follows a refused one, can apply a stale command | open, design fault | signoff/pending, doc/verification.rst |
| coverage, gate simulation, equivalence, routing, DRC, LVS | sign-off | not run | open | |

## Use

| command | what it does |
|---|---|
| `make check` | the test command: the bench and mutants, the flow through placement, the early sign-off and the floorplan and SLVT checks |
| `make place` | synthesis, floorplan, power grid and placement into build/orthez_mcd |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make reset-check` | the four-state reset simulation of the synthesized netlist in Icarus |
| `make place-image` | the layout picture |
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
