# Orthez-MCD

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one port of a 200 GbE RDMA NIC. It looks up each
UD packet's IPv4 group and partition key in a cuckoo table, walks the group's member list, and sends one copy of
the payload with its GRH to the DMA write engine for every member QP, requesting one receive WQE per copy on
the fabric clock. It also carries the NIC's 512-bit host write bus and sideband across the block in exactly two
cycles. It is one flat block, `orthez_mcd`, on ASAP7 at 1.1 GHz, with 13 SRAM macros and about 50,000 cells.

Status: trial netlist. Not signed off.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS with OCV | 909 ps | open | |

## Use

| command | what it does |
|---|---|
| `make check` | the test command: fast sign-off groups, the flow through global placement, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement |
| `make model` | the two Murphi models of the protocol (outside CI) |
| `make signoff` | the whole rebuild and sign-off (hours, outside CI) |

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit with OpenROAD-flow-scripts' platform files, as installed on the machine, and
rumur from Debian for `make model`.

## Documents

- doc/spec.rst: the specification, with clocking and floorplan
- doc/interface.rst: ports, packets, commands, replies, counters, ordering and resets
- doc/design_review.rst: the review of the plan
- runs/: the table of runs and a record of each deciding run
