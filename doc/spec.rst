Orthez-MCD specification
========================

Orthez-MCD is the RoCEv2 multicast receive demultiplexer of one 200 GbE port of the NIC. It is the flat block
``orthez_mcd``, built on ASAP7 for a 909 ps core clock at the slow corner, with thirteen SRAM macros and about
50,000 cells. It receives UD packets from the receive parser, finds each packet's IPv4 group and partition key
in a cuckoo table, walks the group's member list and sends one copy of the payload with a GRH to the DMA write
engine for each member QP, while it requests one receive WQE per copy on the fabric clock. It also passes the
NIC's 512-bit host write bus and its 64-bit sideband from its north edge to its south edge in exactly two cycles.

What is seen at the ports, including configuration commands, replies, counters, ordering and resets, is given
in the interface specification (Orthez-MCD interface). This document gives the structure that produces it:
clocks, resets and modes, the units and their pipeline, the memories, the floorplan, and the budgets that the
constraints and the flow are held to.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - source
   * - ``core_clk``
     - 909 ps
     - 27.3 ps (3%)
     - 8 ps
     - west edge
   * - ``fab_clk``
     - 1,000 ps
     - 30 ps (3%)
     - 8 ps
     - east edge

The two clocks are asynchronous. Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
the fast corners, with 5% on-chip variation on cells and nets, early and late. The SRAM macros have a typical
timing view only, so they are derated by 10%, and every figure of a path that starts or ends at a macro is an
estimate.

The block has two modes. In ``func`` the clocks run at the periods above and ``scan_en`` is held at 0. In
``shift`` both clocks run at 10 ns from the tester, ``scan_en`` is 1 while the chains shift, and the chains of
each clock are shifted separately, so no chain crosses between clocks and no lockup latch is needed. The shift
mode's constraints leave ``scan_en`` free and time it against both clocks, with 4,000 ps from a clock edge for
the tester.

The only clock-domain crossing on data is the WQE request FIFO, an eight-entry asynchronous FIFO with Gray
pointers, each pointer brought across by a two-flop synchronizer. Each side's synchronized reset is brought into
the other domain through a two-flop synchronizer too. These paths are bounded by a maximum delay of one period of
the faster clock and have no hold check.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and at least two cycles of their own clock long.
Each enters a two-flop reset synchronizer whose flops have an asynchronous clear, so the synchronized reset is
asserted at once and released on the second rising edge after the pin rises. These four flops are the only
flops of the block with an asynchronous clear, and they are not scanned. Every other flop takes the
synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset, or has no reset.

A register group behind a clock gate that has a reset value has the synchronized reset ORed into the gate's
enable, so the reset reaches it even while the group's own enable is low. Without that, a stash valid bit, the
in-hand register or a counter would keep its value through a reset.

``s_axis_tready``, ``m_axis_tvalid`` and ``wqe_req_valid`` are each their port register ANDed with the inverted
synchronized reset of their clock, so they fall in the same cycle as the reset pin and no port takes or offers
a transfer while the logic behind it is in reset. After the core reset is released, the group table and the
member list are cleared, 256 rows in every macro at once, before ``s_axis_tready`` rises.

Units
-----

The RTL is divided into three partitions under the top ``orthez_mcd``, which also holds the reset synchronizers
and the feedthrough. Each unit is one module in one file.

.. list-table::
   :header-rows: 1

   * - partition
     - unit
     - function
   * - ``group_table``
     - ``table_hash``
     - the two row hashes of a 44-bit key
   * -
     - ``cuckoo_lookup``
     - reads both ways, compares four slots, the in-hand entry and the stash, checks parity
   * -
     - ``insert_engine``
     - applies adds, updates and deletes with kick-outs, the in-hand register and the stash, writes member entries, builds replies
   * -
     - ``command_queue``
     - sixteen commands in flops, reserved at a configuration packet's admission beat and committed or discarded at its end
   * -
     - ``cuckoo_ram``
     - wrapper of one table way
   * - ``payload_path``
     - ``header_unit``
     - port register, header fields of beats 0 to 2, checks, segment need, reservation at the admission beat, lookup issue
   * -
     - ``ingress_aligner``
     - strips the headers in 4-byte steps so that payload byte 0 lands on row byte 0
   * -
     - ``payload_buffer_manager``
     - segments, free list, links, reference counts, written marks and end rows
   * -
     - ``payload_buffer``
     - two payload macros, rows interleaved, ingress writes first
   * -
     - ``copy_egress``
     - GRH, realignment by 8 bytes, two-row read-ahead, error flags, replies, and the ``m_axis`` register slice
   * - ``replication``
     - ``fanout_expander``
     - packet queue of four records, member walk, one descriptor per member entry, replies in order
   * -
     - ``member_list``
     - eight member banks, one bank select, the waiting member write and one capture register
   * -
     - ``copy_queue``
     - ``COPY_QUEUE_DEPTH`` copy descriptors in flops
   * -
     - ``wqe_queue``
     - eight lanes of sixteen requests in one macro, round robin into the clock-crossing FIFO, the ``wqe_req`` port
   * -
     - ``counters``
     - eight 32-bit counters
   * - top
     - ``feedthrough``
     - two register stages of 576 bits on ``core_clk``, no reset, no gate

SRAMs, clock gates and synchronizers are used only through the project's wrappers (``cuckoo_ram``,
``member_bank``, ``payload_ram``, ``wqe_ram``, ``clock_gate``, ``reset_synchronizer``, ``bit_synchronizer``).
The clock gate is ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. It is used on every register group
of 32 bits or more that shares one enable, and never on the feedthrough.

Pipeline
--------

The schedule below counts rising edges of ``core_clk`` from E0, the edge that takes a packet's first beat into
the ``s_axis`` port register, for an IHL 5 packet into an idle block with ``m_axis_tready`` high.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - E0
     - beat 0 in the port register
   * - E1
     - header fields, key and segment need registered, segments and packet-queue record reserved
   * - E2
     - lookup accepted, both row hashes registered
   * - E3
     - both table macros sample their row address
   * - E4
     - four slots, in-hand and stash compared, result registered, payload rows written from here on
   * - E5
     - first member bank samples its address, straight from the result when the packet queue is empty
   * - E6
     - bank select, waiting member write select and capture register
   * - E7
     - first copy descriptor written, or passed straight through the empty copy queue
   * - E8
     - beat 0 of the first copy in the ``m_axis`` output register
   * - E9
     - beat 0 taken

The first copy therefore takes 9 cycles for IHL 5. With IHL 15 the P_Key lies in beat 2, the lookup is issued
two cycles later, and the first copy takes 11 cycles, which is the bound. No stage can be added anywhere on this
path, in particular between the member banks and the capture register.

Because a packet has at least two beats, the table takes at most one lookup in two cycles, and the insert engine
has every cycle that no lookup takes. Two lookups of short packets with different header lengths can fall due in
adjacent cycles, so the header unit holds the second for one cycle in a one-entry register.

Copy egress sends one beat per cycle. A copy of ``L`` payload bytes takes ``ceil((40 + L) / 32)`` beats, and for
a 1,024-byte payload that is 34 beats, of which 32 need a payload row. The two spare cycles of each copy let
egress read two rows ahead, so a read that waits one cycle for an ingress write to the same payload bank costs
no egress cycle. A packet of 1,024 bytes to four members then holds egress for 136 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - organisation
   * - group table, one way each
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - two 64-bit slots a row, 768 groups planned in 1,024 slots
   * - member list
     - ``fakeram7_256x34``
     - 8
     - 8.93 x 42.0
     - bank = member index bits 10 to 8; QP 24, user flags 8, valid, parity
   * - payload buffer
     - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - 16 KB, row r in bank r mod 2, 64 segments of eight 32-byte rows
   * - WQE request lanes
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - eight lanes of sixteen requests

The SRAM release withdrew the 2048x39 macro that the member list was first planned on. The technology setup
copies the ASAP7 platform outside the repository at build time without ``fakeram7_2048x39``, and the flow fails if
that macro is referenced. All macro pins lie on the left edge on M4, and the macros obstruct M1 to M4 only. The
kit ships only an empty stub for ``fakeram7_128x64``, and its other models OR a write into the old word, so the
project's own models (``models/``), in which a write replaces the word, are used in simulation.

A slot holds the group's low 28 bits, the P_Key, the member-list base (11 bits), the count (0 to 64), a valid bit
and even parity. That is the whole key, so the other row of a slot that is being moved is computed from the slot
itself. Row ``h0(key)`` of way 0 and row ``h1(key)`` of way 1 are the key's two candidate rows. Both hashes are
CRC-8 of the 44-bit key ``{group[27:0], pkey[15:0]}``, fed most significant bit first with an initial value of
0, ``h0`` with the polynomial 0x07 and ``h1`` with 0x1D.

Group table
-----------

A lookup is accepted at E2, when both row hashes are registered, reads both macros at E3 and registers its
result at E4. ``lookup_ready`` is low in the cycle after an accepted lookup and until the clear after reset has
finished, so the insert engine knows one cycle ahead which edges leave the macros free.

The insert engine changes the table rows, the in-hand register and the stash only at edges where no lookup reads
the macros, and at each such edge it changes all three together. Every present group is therefore in a row, in
the in-hand register or in the stash before and after every edge, except the one group that a command is adding
or deleting. A lookup compares the rows that it read with the in-hand register and the stash in the following
cycle, and since neither can change at a lookup's read edge, they still hold the values that belong with those
rows. No snapshot of them is needed.

An add reads row ``h0`` of way 0 and row ``h1`` of way 1. A slot that already holds the key is rewritten in place,
as is a stash entry that holds it. Otherwise, with two stash entries in use, the add is refused and nothing
changes. Otherwise the key goes into the first free slot in the order way 0 slot 0, way 0 slot 1, way 1 slot 0,
way 1 slot 1. When all four are full, a way and slot chosen by a 16-bit LFSR is the victim: at one edge the new
entry is written over it, the victim moves into the in-hand register, and the victim's row in the other way is
read. At each later step the in-hand entry goes into a free slot of that row, slot 0 first, and the in-hand
register is released at the same edge, or else a random slot of the row becomes the next victim. After 32 kicks
an entry that still finds its row full goes into a free stash entry.

A delete clears the slot that holds the key, or releases the stash entry. Adds and deletes match a key whatever
the slot's parity. A delete that frees a slot while the stash holds an entry arms a retry, which re-inserts one
stash entry like an add when no configuration packet is waiting, and releases the stash entry at the edge that
writes it into the table. Each arming retries every stash entry in use once, entry 0 before entry 1, and an
entry still in the stash then waits for the next delete.

The engine captures both rows, registers the slot and stash matches in a second step and the whole decision,
with the victim's row in the other way, in a third, so that every macro pin it drives comes straight from a
register. A command that needs no kick therefore takes six cycles, and each kick adds three, with one more cycle
for each engine access that meets a lookup. The decision cannot go stale while its write waits for a free edge,
because only the engine changes the rows, the in-hand register and the stash. A slot's parity matters only when
its key matches, and the key bits then equal the lookup key, so the lookup checks parity over the base, count
and parity bits together with the key's own parity, one XOR level fewer. The reply of a configuration packet is raised one edge after the edge of its last
table write, stash change or member write, when every lookup that read before that write has its result
registered. The packet context then holds it until every data packet admitted before it was raised has its
record in the packet queue or has been dropped, since a record waits for the packet's header checks as well as
its lookup result. Commands are decoded as they enter the command queue, so an entry holds 72 bits.

Random fills of the table in the project's unit simulation first refused an add at 829 to 865 keys, 81% to 84%
of the 1,024 slots, so the planned 768 groups fit with the stash rarely in use.

Payload path
------------

The ingress aligner joins the beat in the port register to the previous beat, which gives a 60-byte window, and
shifts it in three stages of two-input selects by 16, 8 and 4 bytes, largest step first, into a row register that
feeds the payload macros. Taking the largest step first cuts the window from 60 to 44 bytes at once, which needs
896 selects instead of 1,088 and lowers the largest select fan-out from 448 to 352. The total vertical wire is
the same in either order. The shift networks of the reference literature put the short step first to limit the
series resistance of pass-transistor stages, which does not apply here, since every stage is a restoring gate and
the longest jumps are driven straight from flops. The shift amount is set from registers before a packet's first
row, so the selects are off the critical path. The header field extractor uses the same order in 4, 2 and 1
words. The egress realignment by 8 bytes is fixed wiring.

A data packet takes its first segment and reserves the rest of its need at its admission beat, and takes each
further segment as ingress crosses a segment boundary, linking it behind the previous one. Only payload is
stored. At the packet's last beat its current segment is marked written and last, with its row count and error
flags, and reserved segments that were never taken go back to the free pool.

The buffer manager acts on admissions, lookup results and releases one cycle after they occur, and counts
freed segments back into the available count three cycles late. Both only delay later admissions. The command
queue reservation of a configuration packet also reaches the group table one cycle after its admission beat,
and the header unit subtracts the reservation still on its way before it tests for room, so the decision is the
same as if it were taken at once.

Each segment has a reference count. While the packet's lookup is unresolved its segments are held. A hit with
count N sets the count of every segment of the packet to N, including segments taken later, and a miss, a count
of 0, a table parity error or a late malformed check sets 0. Every copy or void descriptor releases each segment
once. A copy releases a segment as it steps past it and its last segment when it sends its last beat, and a void
walks the chain and releases each segment once ingress has written it. A segment goes back to the free pool when
it is not held, is marked written and its count is 0, so a dropped packet's segments are freed only after its
last beat has been written.

Copy egress forms each beat one cycle ahead in a stage register that holds the realigned bytes, the GRH bytes,
``tkeep``, ``tlast`` and ``tuser``, so the ``m_axis`` output register loads from a short select of registered
data. When egress is empty, beat 0 of a copy is built straight from the copy queue's output register, which
keeps the first copy's beat 0 in the output register at E8. The manager looks up the segment being walked and
the first segment of each waiting descriptor from registers, and copy egress picks among them afterwards, so
it sees a segment as written one cycle after ingress wrote it. A copy is counted in ``copies_sent`` when its
last beat is formed, two cycles before a following reply forms the beat that carries the counters.

Copy egress reads up to four rows ahead. Three rows were not enough in the partition's simulation, because an
ingress gap and a copy boundary can both put a read on the bank being written, and each cost one cycle a copy
(140 cycles a packet). ``m_axis_tready`` drives only the enables of the two clock gates and the two valid flops of
the egress register slice, about six loads.

Replication
-----------

The member walk reads one entry a cycle. The member banks take a one-hot bank select, and the parity check and
the decode of QP bits 2 to 0 into a one-hot WQE lane are made before the capture register, which stores the
entry's QP, user flags, a good bit and the lane. A member write waits in a one-entry register until a cycle in
which the walk reads no entry of its bank. A walk read of that entry meanwhile takes the waiting entry instead of
the bank's word, so every read issued from the cycle that accepts the write on sees the new entry. The hit is
registered in the read's issue cycle, so one bank select, one two-input select and the capture register lie
between the banks and the descriptor. On run 026's routed database before its ECO, at SS with extracted
parasitics, the worst such path runs to the capture register's good bit through the parity tree. It takes 777 ps
from the macro's clock pin, of which the macro's typical-only model gives 240 ps, and meets its edge by 20 ps.
The figure is an estimate. A copy whose lane is full is not written: the walk rewinds to that entry,
drops the younger reads and reads it again once the lane has room, which costs about three cycles each time.

The copy queue holds ``COPY_QUEUE_DEPTH`` descriptors, 8 in this build, which brings the block nearest its
planned 50,000 cells. It is an output register and ``COPY_QUEUE_DEPTH − 1`` entries, each behind its own
clock gate, read through a one-hot ring pointer. The packet queue is read through a one-hot slot register too.

Each 32-bit counter is a 12-bit low half and a 20-bit high half. When the low half wraps, the high half loads a
value incremented in advance, which is always ready since an increment adds at most 15 and wraps are at least
273 increments apart. The counters clear from a local copy of the reset one cycle late, and the last clearing
edge loads that cycle's increment, so no event is lost in the first cycle after reset.

On a reset of either side, the WQE FIFO's two sides pass a four-phase handshake through the bit synchronizers,
each acknowledge rising at the edge that clears its side's pointer, and both pointers stay at zero until it has
finished. Each side's copy of the other side's pointer passes two more registers after its synchronizer, so a
reset is always seen before the cleared pointer.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
     - figure
   * - ingress input path, port to first flop
     - 909 − 364 − 27.3
     - 517.7 ps
   * - ``s_axis_tready`` output path
     - 909 − 364 − 27.3
     - 517.7 ps
   * - egress output path, clock to port
     - 909 − 409 − 27.3
     - 472.7 ps
   * - ``m_axis_tready`` to the register slice's load enables, about 420 loads
     - 909 − 409 − 27.3
     - 472.7 ps
   * - feedthrough port paths
     - 909 − 455 − 27.3
     - 426.7 ps each, and a full cycle between the two stages
   * - WQE port paths
     - 1,000 − 400 − 30
     - 570 ps
   * - member read, bank clock to capture flop
     - 909 − 27.3 − 240 (218 ps access with 10% derate) − setup
     - about 600 ps for wire and two mux levels
   * - payload buffer
     - 64 segments of 256 bytes
     - 16 KB, sixteen 1,024-byte payloads in 4 segments each
   * - copy queue
     - ``COPY_QUEUE_DEPTH`` entries of about 320 bits
     - 8 entries, the nearest to 50,000 cells of the range 8 to 20
   * - SLVT cells
     - share of all cells
     - at most 32%

Floorplan
---------

The outline is a 2:1 rectangle with its long edges north and south, sized for 53% utilization of cells and
macros at the floorplan. The first plan, with about 8,400 um2 of cells and 11,760 um2 of macros, gives a core of
about 276 x 138 um. The synthesized netlist sets the real figure, and the flow computes the outline from it.

Twelve macros stand in one row flush with the south edge, in the order of the data flow from west to east, each
group with its pins facing a channel of its own. Flush placement leaves no short row under a macro, where a row
would get no tap. The WQE macro stands in the north band above the east channel of the payload pair, mirrored so
that its pins face east.

.. list-table::
   :header-rows: 1

   * - x (um, planned)
     - south row, 84 um high
     - north band, about 50 um high
   * - 0 to 45
     - ingress registers, header unit, byte aligner
     - command queue, counters
   * - 45 to 95
     - cuckoo pair, way 0 mirrored, a 12 um compare channel, way 1
     - insert engine
   * - 95 to 155
     - member block, two rows of four banks, two channels, bank select and capture between them
     - fan-out expander, packet queue
   * - 155 to 265
     - payload pair back to back, bank 0 pins west and bank 1 pins east, a 20 um channel on each side, copy egress and its realigner in the east channel
     - copy queue and feedthrough stages (155 to 243), WQE macro (243 to 264)
   * - 265 to 276
     - egress output registers
     - WQE FIFO and port

Ingress, scan and the core clock and reset are on the west edge. Egress, the WQE port and the fabric clock and
reset are on the east edge. The feedthrough pins of bit i stand at the same x on the north and south edges, over
the payload pair, on M5 and M7. Both feedthrough stages sit in the north band under the ``ft_in_`` pins, and the
wires from the second stage run south over the payload macros, whose M5 to M7 are free.

The ingress aligner writes bank 0 from the west channel and sends bank 1's write data east over the pair on M6,
and bank 0's read data crosses the pair on M6 to the realigner. Both 256-bit aligners are straight-through: bit
lanes run north to south in the order of the macro pins, stages run west to east, and their vertical wires stay
on M3 and M5 inside the channels, away from the feedthrough. Halos are at least 2 um, and soft blockages close
the channel mouths to the placer.

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 straps over the macros to reach their M4 pins, and
an M8 and M9 mesh that carries the current. The block's supply pins are its M9 straps. Static IR drop is at most
2.5% on each rail at the typical corner, with 4.0 mW for each payload macro, 2.5 mW for each table macro, 1.0 mW
for each member bank and 1.5 mW for the WQE macro.

Scan
----

Every flop but the four reset synchronizer flops is a scan flop (``SDFH``), swapped in after floorplanning and
stitched by location after global placement into sixteen chains: chains 0 to 14 for the ``core_clk`` flops and
chain 15 for the ``fab_clk`` flops. No chain ends on a synchronizer's first stage. ASAP7's ``SDFH`` has only an
inverted output, so each chain inverts at each flop that takes ``QN``, and the scan test data says so. The SRAMs
are not scanned.
