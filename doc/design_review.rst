Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below was shown with a concrete failing case. A second set of cases,
found by reading the plan and the requirements, was worked through later and is listed from S1. The column
"covered by" names the bench run, check or flow run that shows the case, as listed in the test plan
(Orthez-MCD verification).

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R1
     - high
     - With ``m_axis_tready`` registered at the port, the egress register learns of a refused beat one edge
       late, so a beat is lost or sent twice, or egress sends only one beat in two cycles (272 cycles for a
       four-copy 1,024-byte packet instead of 136). ``wqe_req_ready`` fails the same way.
     - Each ready input drives its register slice's load enables directly. On egress that is the enables of the
       slice's two clock gates and two valid flops, about six loads, within the 473 ps budget.
     - bench run backpressure, bench run workload, placed timing of the ``m_axis_tready`` path
     - closed
   * - R2
     - high
     - With IPv4 options (IHL 6 to 15) the opcode and P_Key lie in beat 1 or 2. Taken from beat 0 they give a
       wrong key and a miss, and waiting for them can put two lookups in adjacent cycles.
     - Each field is taken from the beat that holds it, a lookup is issued after the beat that completes its
       key, and a one-entry holding register lets the second of two adjacent lookups wait a cycle. The first
       copy takes 11 cycles for IHL 15.
     - bench run headers, bench run latency
     - closed
   * - R3
     - high
     - A delete or move of a group was answered while a packet to it still waited in the packet queue or was
       part-way through a 64-member walk. The management core then reused the member region, and later copies
       went to another group's QPs.
     - The reply enters the packet queue as a record with no members, after the commands are written, the
       lookup pipeline has drained past them and every data packet admitted before the reply was raised has its
       record in the packet queue or has been dropped, and leaves after every older walk has finished.
     - bench runs config and changes, the message-level model
     - closed
   * - R4
     - high
     - A frame whose ``tlast`` comes before its IPv4 total length left cut-through egress waiting for a row that
       is never written, and the block stopped until reset. A longer frame wrote past its reservation.
     - Ingress records an end row at ``tlast`` or at the end of the reservation, marks the segments written and
       releases unused ones. Beats past the reservation are discarded, and copies end at the end row with the
       length error.
     - bench run malformed
     - closed
   * - R5
     - high
     - A hit on a group with a count of 0 set reference counts to 0 and nothing freed the segments. Sixteen
       1,024-byte packets filled the buffer and everything after them was dropped.
     - A hit with a count of 0 is handled as a miss for the buffer, and counted.
     - bench run malformed
     - closed
   * - R6
     - high
     - A synchronous reset needs a clock edge, and a gated group whose enable was low got none. A stash valid
       bit, the in-hand register or a counter kept its value through ``core_rst_n``.
     - Every gated group with a reset value has the synchronized reset ORed into its gate enable.
     - bench run core_reset, the four-state reset simulation
     - closed
   * - R7
     - medium
     - On a core reset the WQE port dropped a presented request before ``wqe_req_ready``, and up to 128 requests
       in the lanes were lost without a statement of it.
     - The fabric-side port register holds a presented request until ready, only the FIFO pointers are held in
       reset, and the interface specification states what a core reset loses and that it is not counted.
     - bench run core_reset
     - closed
   * - R8
     - medium
     - Behind a two-flop synchronizer ``s_axis_tready`` stayed high for up to three edges after ``core_rst_n``
       fell, so logic already in reset accepted a beat. A pulse shorter than a cycle could be missed.
     - ``s_axis_tready`` is its register ANDed with the inverted synchronized reset, whose synchronizer clears
       asynchronously. A reset lasts at least two cycles of its clock, and the interface specification gives
       each port's response in cycles.
     - bench run core_reset, bench run fab_reset
     - closed
   * - R9
     - medium
     - The 16.72 x 21.6 um WQE macro with its halos needs 20.7 um, and the east column is 11 um wide. The south
       row had no width to spare (285.7 um needed against 276).
     - The WQE macro moves to the north band at x 243 to 264, mirrored with its pins east, and twelve macros
       form the south row.
     - floorplan check in CI
     - closed
   * - R10
     - medium
     - With the packet queue full, ingress restarts each packet at a fixed offset from an egress copy boundary.
       If its writes land on the bank that egress reads, every packet costs 137 cycles.
     - Copy egress reads two rows ahead, using the two beats of each copy that need no payload read.
     - bench run workload (egress_cycles_per_packet)
     - closed
   * - S1
     - high
     - A UD packet with IHL 5 and a 1,022-byte payload has 2 pad bytes and a 4-byte ICRC, so its total length is
       1,076. Stripping only the 48 header bytes and ending at the total length gives copies of 1,028 payload
       bytes, 6 too many.
     - The parser passes the ICRC. The payload length is the total length less the headers, the immediate data,
       the pad count and the ICRC, copies end there, and the received length is checked against the total
       length separately.
     - bench run headers
     - closed
   * - S2
     - medium
     - After a core reset of this block alone in mid-packet, the parser's held beat was taken as a first beat
       and payload bytes were parsed as a header. The DMA write engine joined the cut copy to the next one.
     - The interface specification requires the receive parser and the DMA write engine to be reset with
       ``core_rst_n``, so both streams restart at a packet boundary.
     - bench run core_reset
     - closed
   * - S3
     - high
     - A configuration packet with a corrupted group address deleted the wrong group several cycles before the
       packet error arrived with ``tlast``. No maximum command count or full-queue rule existed.
     - Commands are applied only after an error-free ``tlast``. A packet holds at most 16 commands, the command
       queue holds 16, and a packet that does not fit, or is errored, is refused whole and answered.
     - bench run config
     - closed
   * - S4
     - medium
     - With ``m_axis_tready`` low, the copy queue and the packet queue filled while half the buffer was free,
       and the next packet reserved segments but found no packet-queue record. It could only stall ingress or
       leak its segments.
     - A packet takes a packet-queue record together with its segments at its first beat. If either is missing,
       the whole packet is dropped and counted, and ``s_axis_tready`` stays high.
     - bench run drops
     - closed

Every case is closed: each bench run named above passes in run 015's sign-off, as do the slack of the placed
and routed ``m_axis_tready`` path, the four-state reset simulation and the floorplan check. None is open.

The reviewers also worked through the single-packet latency, per-QP order of copies and WQE requests, the
in-hand and stash compares under interleaved inserts, the core area and outline, the pin counts on every edge,
the feedthrough tracks over the payload pair, the member bank read, and a 768-group fill, and found them
consistent. They did not check static IR drop, clock skew or the SLVT share, since the plan gave no cell power,
strap pitch or insertion delay. Those are measured by the project's runs.
