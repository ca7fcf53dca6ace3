Orthez-MCD interface
====================

Orthez-MCD takes RoCEv2 UD multicast packets from the receive parser on ``s_axis``, looks up each packet's
IPv4 group and partition key in its group table, and sends one copy of the payload, headed by a 40-byte GRH, to
the DMA write engine on ``m_axis`` for every member QP of the group. For every copy sent it also requests one
receive WQE on the fabric clock. Configuration packets from the management core edit the group table and the
member list, and each one is answered on ``m_axis``. The block also carries the host write bus from its north
edge to its south edge in exactly two core clock cycles.

This document gives everything that is seen at the ports. It is the reference for the testbench and its
reference model.

Ports
-----

All data ports are synchronous to ``core_clk`` except the WQE request port, which is synchronous to ``fab_clk``.
Byte 0 of a stream beat is ``tdata[7:0]``. Multi-byte header fields are sent most significant byte first, as on
the wire, and a field given below as a number is that value.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, at least two ``core_clk`` cycles long
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 1000 ps, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously, at least two ``fab_clk`` cycles long
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - ingress packet data
   * - ``s_axis_tkeep``
     - in
     - 32
     - core
     - byte enables, all ones except on the last beat, where they are contiguous from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - packet error, valid with ``s_axis_tlast``
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 256
     - core
     - copy or reply data
   * - ``m_axis_tkeep``
     - out
     - 32
     - core
     - byte enables, all ones except on the last beat
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last beat of a copy or reply
   * - ``m_axis_tuser``
     - out
     - 128
     - core
     - copy descriptor on the first beat, error flags on the last beat, zero on other beats
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - beat taken when high with ``m_axis_tvalid``
   * - ``wqe_req_data``
     - out
     - 64
     - fabric
     - receive WQE request
   * - ``wqe_req_valid``
     - out
     - 1
     - fabric
     - request valid
   * - ``wqe_req_ready``
     - in
     - 1
     - fabric
     - request taken when high with ``wqe_req_valid``
   * - ``ft_in_data``, ``ft_in_side``
     - in
     - 512, 64
     - core
     - host write bus and sideband from the transport engine
   * - ``ft_out_data``, ``ft_out_side``
     - out
     - 512, 64
     - core
     - the same bus to the PCIe controller, two cycles later
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains, chains 0 to 14 on ``core_clk``, chain 15 on ``fab_clk``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional operation

Both streams follow AXI4-Stream. Once ``m_axis_tvalid`` is high it stays high, with the beat unchanged, until
the beat is taken. Likewise ``wqe_req_valid`` holds its request until ``wqe_req_ready``. The block may hold
``m_axis_tvalid`` low between any two beats, but for the throughput given under Performance it does not.

Ingress packets
---------------

The receive parser delivers each IPv4 packet from the first byte of its IPv4 header through its last byte, so a
RoCEv2 packet ends with its ICRC. The stream holds exactly the IPv4 total length in bytes when the parser works
correctly. With ``H`` = 4·IHL, the block reads these fields:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - version (bits 7 to 4) and IHL (bits 3 to 0)
   * - 2 to 3
     - IPv4 total length
   * - 4 to 5
     - IPv4 identification (used as the tag of a configuration packet)
   * - 9
     - protocol
   * - 16 to 19
     - destination address
   * - H + 2 to H + 3
     - UDP destination port
   * - H + 8
     - BTH opcode
   * - H + 9
     - BTH solicited event (bit 7) and pad count (bits 5 to 4)
   * - H + 10 to H + 11
     - BTH partition key (P_Key)
   * - H + 13 to H + 15
     - BTH destination QP
   * - H + 20 to H + 23
     - DETH Q_Key
   * - H + 25 to H + 27
     - DETH source QP
   * - H + 28 to H + 31
     - immediate data, present when the opcode is 0x65

A packet to UDP destination port 4791 is a data packet. A packet to UDP destination port 4792 is a configuration
packet. The payload of a data packet starts at byte ``H + 28``, or ``H + 32`` with immediate data, and its length
is

``L = total length − H − 28 − 4·imm − pad count − 4``

where ``imm`` is 1 for opcode 0x65 and 0 otherwise. The pad bytes and the ICRC follow the payload and are never
part of a copy. The ICRC is not checked, because the parser has already checked it.

A data packet is accepted for lookup only when all of these hold. Otherwise it is dropped whole and counted as
malformed.

- version is 4, IHL is at least 5 and the protocol is 17,
- the destination address lies in 224.0.0.0/4,
- the opcode is 0x64 (UD SEND only) or 0x65 (UD SEND only with immediate),
- the BTH destination QP is 0xFFFFFF,
- ``L`` lies between 0 and 4,096,
- the packet does not end before its last header byte (byte ``H + 27``, or ``H + 31`` with immediate data).

A packet whose version, IHL or protocol is wrong, whose UDP destination port is neither 4791 nor 4792, or that
ends before its UDP destination port, is dropped and counted as malformed. The IPv4 header checksum is not
checked.

The lookup key of a data packet is its destination address's low 28 bits together with its P_Key. A packet whose
key is absent from the table, or whose group has a member count of 0, is counted as a miss and sends nothing. A
packet whose key is held in a slot or stash entry that fails its parity check is dropped and counted as
``table_parity``, whatever count the entry holds, because that count cannot be trusted. A slot with bad parity
that holds another key does not affect the lookup.

Every beat of every packet is accepted at one beat per cycle. ``s_axis_tready`` is low only while the core is in
reset or clearing its tables after reset. A packet that cannot be held is dropped and counted, never refused with
``s_axis_tready``.

Room for a packet
-----------------

At the beat that holds its UDP destination port, which is beat 0 for IHL 5 to 7 and beat 1 for IHL 8 to 15, every
packet that is not found malformed by then takes one record of the four-record packet queue, and a data packet
also takes ``ceil((total length − H − 28) / 256)`` of the payload buffer's 64 segments of 256 bytes. This beat is
called the admission beat below. The checks made by then are the version, the IHL, the protocol and the UDP
destination port, and for a data packet the destination address and whether the total length lies between
H + 32 and H + 4,135. The opcode, the exact payload length, the BTH destination QP and an end before the
last header byte are checked once the header is complete. When the record or the segments are not available, the
whole packet is dropped and counted as ``drop_no_space``. A packet that fails only the later checks takes a record
and segments at its admission beat like any other, is counted as ``drop_no_space`` when there is no room, and
otherwise gives them back when it is dropped. A configuration packet takes a record but no segments.

The record is given back when the packet's member walk has written its last copy descriptor, or its reply
descriptor, into the copy queue, or when the packet is dropped or misses, once its lookup result and its header
checks are known, in the order of admission. The segments are given back when every copy of the packet has passed
copy egress. The copy queue holds 8 descriptors (``COPY_QUEUE_DEPTH``). With ``m_axis_tready`` low, copy egress
holds three more when the copy or reply waiting at the port has two or three beats (a payload of at most 56
bytes), and two more when it is longer, so a walk stops once 11 descriptors wait (``COPY_QUEUE_DEPTH`` + 3), or 10
behind a longer copy (``COPY_QUEUE_DEPTH`` + 2), and its record stays taken. Segments that the packet did not fill
are given back at its last beat.

Only payload bytes are stored, so a packet uses at least one segment and no more than its payload needs, and the
segments that it reserved and did not use go back at its last beat. A data packet that is dropped after its
admission beat, because it fails a later check, meets a table parity error or misses, still gives back
everything it took, and is counted once, by the first reason found in this order: malformed, table parity, miss.

Copies
------

For a data packet that hits a group of count ``N`` with base ``B``, the block reads member entries ``B`` to
``B + N − 1`` in order and makes one copy for each entry that is valid and has good parity. An entry that is not
valid or fails its parity check makes no copy, no WQE request, and is counted as a void copy. Copies leave in
member-list order, and every copy of one packet leaves before any copy of the next packet that hit. Copies to
one QP therefore stay in packet order.

A copy is ``40 + L`` bytes long, in ``ceil((40 + L) / 32)`` beats, at least two:

.. list-table::
   :header-rows: 1

   * - beat
     - bytes 0 to 7
     - bytes 8 to 19
     - bytes 20 to 31
   * - 0
     - zero
     - zero
     - IPv4 header bytes 0 to 11
   * - 1
     - IPv4 header bytes 12 to 19
     - payload bytes 0 to 11
     - payload bytes 12 to 23
   * - k, from 2
     - payload bytes 32k − 40 to 32k − 33
     - payload bytes 32k − 32 to 32k − 21
     - payload bytes 32k − 20 to 32k − 9

The IPv4 header bytes are the first 20 bytes of the packet as received, options left out. On the last beat,
``m_axis_tkeep`` has ones for the bytes that the copy holds, from bit 0, and zeros above them.

``m_axis_tuser`` carries the copy descriptor on beat 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23 to 0
     - destination QP, from the member entry
   * - 47 to 24
     - source QP, from the DETH
   * - 79 to 48
     - Q_Key, from the DETH
   * - 111 to 80
     - immediate data, zero when there is none
   * - 119 to 112
     - the member entry's user flags
   * - 120
     - immediate data present
   * - 121
     - solicited event, from the BTH
   * - 126 to 122
     - zero
   * - 127
     - 0 for a copy, 1 for a reply

On the last beat ``m_axis_tuser[0]`` is the packet error, a copy of ``s_axis_tuser`` at the packet's last beat,
and ``m_axis_tuser[1]`` is the length error, set when the number of bytes received for the packet differs from
its IPv4 total length. The other bits of the last beat's ``m_axis_tuser`` are zero. A copy never sends its last
beat before its packet's last beat has been accepted, so both errors are known in time. Copies may start before
their packet has been received in full.

When the packet ended early, its copies hold ``40 + L`` bytes, carry the length error, and hold
unspecified payload bytes after the last byte received. When the packet ran long, its copies hold exactly
``40 + L`` bytes, carry the length error, and the bytes past the IPv4 total length are discarded. Beats past the
packet's reserved segments are discarded.

WQE requests
------------

Every copy sent makes one request on the WQE port:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23 to 0
     - destination QP
   * - 37 to 24
     - copy length in bytes, ``40 + L``
   * - 45 to 38
     - the member entry's user flags
   * - 63 to 46
     - zero

Requests to one QP leave in the order of their copies. Requests to different QPs may leave in any order, and a
request may leave before or after its copy. The block holds up to 16 waiting requests for each of eight lanes,
chosen by QP bits 2 to 0, and eight more in the clock-crossing FIFO. A copy whose lane is full waits, and the
block then holds back later copies too, so a slow WQE port slows egress but loses nothing.

Configuration packets
---------------------

A configuration packet is a UDP packet to port 4792. Its UDP payload is a sequence of ``N`` commands of 16
bytes each, with ``N = (total length − H − 8) / 16``, from 0 to 16. It has no BTH and no ICRC. The packet's
commands are applied, in order, only after its last beat has been accepted without ``s_axis_tuser``. The
packet is refused whole, with no command applied, when

- its length does not give a whole number of commands, or gives more than 16,
- its last beat carries ``s_axis_tuser``, or the bytes received differ from its total length,
- the command queue does not have room for its ``N`` commands at its admission beat, or the commands of a
  packet that ended early are still being padded out (see below).

When several reasons apply, the packet status is the first of 2, 3 and 1 that applies. A configuration packet
that ends before its ``N`` commands have arrived is refused with status 1, and the block fills its reserved
command entries with no-operation commands, which takes one cycle for each two missing commands. A
configuration packet admitted while that filling is under way is refused with status 3.

A command has this layout:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - opcode: 0x00 no operation, 0x01 add, 0x02 delete, 0x03 member write
   * - 1
     - bit 0: write the slot or entry with inverted parity
   * - 2 to 3
     - zero
   * - 4 to 7
     - add, delete: group address, of which the low 28 bits are used
   * - 8 to 9
     - add, delete: P_Key
   * - 10 to 11
     - add: member-list base ``B``, with ``B + N`` at most 2,048
   * - 12
     - add: member count ``N``, from 0 to 64
   * - 4 to 5
     - member write: member index, from 0 to 2,047
   * - 8
     - member write: user flags
   * - 9 to 11
     - member write: QP
   * - 12
     - member write: bit 0, entry valid
   * - others
     - zero

An add of a key that is present replaces that group's base and count in place. An add of a new key places it in
the table, moving other groups if needed, and is refused with the table unchanged when the table's two-entry
overflow stash is already full. An add with ``N`` over 64 or with ``B + N`` over 2,048 is a bad command and
changes nothing. An add or delete finds its key in a slot whatever that slot's parity, so a slot written with
inverted parity can be updated or deleted. A group keeps its slot's parity when the table moves it. A member write
uses the low 11 bits of its index field. A delete removes the key. A member write writes one member entry. A
lookup that overlaps an add or delete of the same key finds the group either as it was before the command or as it
is after it, never absent while it is being moved.

Replies
-------

Every configuration packet that is not dropped at its admission beat is answered by a two-beat reply on ``m_axis``.
The reply leaves after every copy of every data packet looked up before the packet's first command took effect,
so the management core may reuse a deleted group's member entries once the reply has left.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0, ``m_axis_tuser``
     - bits 15 to 0 the IPv4 identification, bits 20 to 16 the command count ``N``, bit 127 set, other bits zero
   * - 0, ``m_axis_tdata``
     - byte i, for i below 16, the status of command i (zero for i from ``N``), byte 16 the packet status, other
       bytes zero
   * - 1, ``m_axis_tdata``
     - bits 32k + 31 to 32k hold counter k, for k from 0 to 7
   * - 1, ``m_axis_tuser``
     - zero

Both beats have ``m_axis_tkeep`` all ones, and beat 1 carries ``m_axis_tlast``. With packet status 2, the command
count and the command status bytes are not defined.

.. list-table::
   :header-rows: 1

   * - command status
     - meaning
   * - 0x00
     - done
   * - 0x01
     - add refused, table full
   * - 0x02
     - delete of a key that is absent
   * - 0x03
     - bad command (unknown opcode, count over 64, base and count past 2,048)
   * - 0x04
     - not applied, because the packet was refused

.. list-table::
   :header-rows: 1

   * - packet status
     - meaning
   * - 0
     - applied
   * - 1
     - refused, packet error or length mismatch
   * - 2
     - refused, not a whole number of commands or more than 16
   * - 3
     - refused, command queue full

Counters
--------

Eight 32-bit counters count from zero after a core reset, wrap, and are read in every reply. A reply's counters
include every event counted before copy egress forms its second beat.

.. list-table::
   :header-rows: 1

   * - counter
     - name
     - counts
   * - 0
     - ``packets_replicated``
     - data packets that hit a group with a count above 0
   * - 1
     - ``copies_sent``
     - copies whose last beat copy egress has formed for the ``m_axis`` register slice (replies not counted)
   * - 2
     - ``drop_no_space``
     - packets dropped for want of a packet-queue record or of segments
   * - 3
     - ``drop_miss``
     - data packets whose key was absent or whose group had a count of 0
   * - 4
     - ``drop_malformed``
     - packets that failed a header check
   * - 5
     - ``void_copies``
     - member entries that were not valid or failed parity
   * - 6
     - ``table_parity``
     - data packets dropped because the slot or stash entry holding their key failed its parity check
   * - 7
     - ``wqe_lost``
     - WQE requests discarded by a fabric reset, as the core side sees them

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two commands on one key or member entry in one packet or in successive packets
     - applied in order
   * - lookup and add, update or delete of its key
     - a packet whose first beat precedes the configuration packet's first beat sees the state before the command,
       and a packet whose first beat is accepted after the reply's first beat has left sees the command. A packet
       looked up while the command is under way sees the state either before or after it, which one is free, but
       no packet sees an older state than a packet before it.
   * - walk and member write to an entry it reads
     - the walk of a packet whose first beat is accepted after the reply's first beat has left reads the new
       entry. An earlier walk reads the old or the new entry, which one is free, but no walk reads an older entry
       than a walk before it. The management core writes entries of a live group only after a delete of it has
       been answered.
   * - copies and WQE requests of one QP
     - in packet order, then member-list order
   * - copies of different packets
     - in the order of the packets' first beats
   * - a reply and the copies of earlier data packets
     - the reply leaves after them
   * - a reply and the copies of later data packets
     - either order, except that the copies of a packet looked up before the reply's first command took effect
       leave before the reply
   * - a copy and the freeing of a segment it reads
     - the segment is freed only after every copy has passed it and ingress has written it, so no copy reads
       another packet's data

Resets
------

The two resets act alone. Each is asserted asynchronously and released synchronously inside the block through a
two-flop synchronizer of its own clock.

A core reset clears everything on the core clock: the group table, its stash and moving entry, the member list,
the payload buffer's bookkeeping, the packet queue, the copy queue, the command queue, the eight WQE lanes, the
write side of the clock-crossing FIFO and the counters. ``s_axis_tready`` and ``m_axis_tvalid`` fall
asynchronously with ``core_rst_n``, in the same cycle. After ``core_rst_n`` rises, the block clears its table and
member list, and ``s_axis_tready`` rises at most 264 ``core_clk`` rising edges later. The first beat may be
presented with ``s_axis_tready``'s rise and is accepted in that cycle. ``m_axis_tvalid`` stays low until a
copy or reply is ready. A copy cut off by the reset never sends its last beat. The receive parser and the DMA
write engine must be reset with ``core_rst_n``, so that both streams restart at a packet boundary. Requests
waiting in the lanes are lost, and so is a request on its way from a lane to the FIFO. Each request already in
the FIFO is either delivered, in order, or lost, since the fabric side learns of the core reset a few
``fab_clk`` cycles late, but none is duplicated or corrupted. Lost requests are not counted, since the counters
are cleared. A request already presented on the WQE port is held until ``wqe_req_ready``, since the port
register belongs to the fabric side.

A fabric reset clears the read side of the FIFO and the WQE port register. ``wqe_req_valid`` falls asynchronously
with ``fab_rst_n``. While either side is in reset the FIFO is held empty. The core side learns of the reset two or
three ``core_clk`` cycles later and discards the requests that it had written and not yet seen read, together with
a request on its way from a lane, counting them in ``wqe_lost``. A lane sends a request to the FIFO only while the
FIFO and the request already on its way hold fewer than eight, so one fabric reset adds at most 8 to ``wqe_lost``.
The core side sees reads about four ``core_clk`` cycles late, so a request that the port register took at one of
the last two ``fab_clk`` edges before ``fab_rst_n`` fell may be counted too, whether the reset then lost it there
or it was delivered at the last edge, less than one ``fab_clk`` cycle before the reset. A request taken earlier is
not counted, whether it was delivered or lost in the port register, because the core side had already seen it
read. The core side keeps working and fills its lanes, and when they are full, copies wait. ``wqe_req_valid``
stays low for at least two ``fab_clk`` edges after ``fab_rst_n`` rises and may rise from the third, once a request
is waiting. The two sides finish a four-phase handshake on each reset before the FIFO pointers are released, and
after a fabric reset that is at most 25 ``fab_clk`` cycles after ``fab_rst_n`` rises.

The feedthrough has no reset and keeps running through both resets.

Feedthrough
-----------

``ft_out_data`` and ``ft_out_side`` are ``ft_in_data`` and ``ft_in_side`` delayed by exactly two ``core_clk``
cycles, in every cycle, with no reset, enable or gate.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ingress rate
     - one beat per cycle, every cycle
   * - lookups
     - one per two cycles
   * - first copy, from the first beat accepted to the first beat of the first copy taken, idle block (every earlier copy, reply and WQE request has left), ``m_axis_tready`` high, IHL 5
     - at most 11 core cycles
   * - the same, IHL 15
     - at most 11 core cycles
   * - sustained egress, 1,024-byte payloads to a group of four members, ``m_axis_tready`` always high
     - 136 core cycles per packet, one beat per cycle with no gap between copies

A data packet with a 1,024-byte payload and IHL 5 is 1,076 bytes, 34 beats, and each of its copies is 1,064
bytes, 34 beats.

Scan
----

In shift mode ``scan_en`` is high, both clocks run at 10 ns from the tester, and the chains of each clock are
shifted separately. Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``fab_clk`` flops. Each chain
is inverting or not as its flops make it, which the scan test data file states. The SRAMs and the reset
synchronizers are not scanned.
