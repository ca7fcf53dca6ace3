Orthez-MCD verification
=======================

The block is verified by one self-checking testbench, ``orthez_mcd_tb`` in ``tb/orthez_mcd_tb.sv``, written from
the interface specification alone. It drives every input port, watches every output port in every cycle, and
judges the outputs against a reference model, ``reference_model`` in ``tb/reference_model.sv``. The model is
untimed SystemVerilog. It holds the group table, the member list and the counters as the specification states
them, and it acts as the scoreboard. The design stands once as ``dut``, with its default parameters, and the
bench reaches no signal inside it.

The bench is built by Verilator with ``--binary --timing`` and runs once for each of its twelve runs, chosen by
a plusarg such as ``+test=workload``. A run that passes ends with the line ``BENCH PASS``. A run that fails
prints ``BENCH FAIL`` with the core cycle, the port and the expected and seen values, calls ``$error`` and
stops. Every run has a watchdog of 60,000 core cycles (80,000 for the table run).

Clocks and resets
-----------------

``core_clk`` runs at 0.909 ns, or at the period given by ``+period_ns``, and ``fab_clk`` at 1.0 ns with an offset
of 0.23 ns, so the two clocks drift against each other. Both resets start high and fall 0.3 ns into the run, so
that their falling edges reach the reset synchronizers, and no output is judged before then. Later resets are
asserted and released between clock edges at a random phase.

Drivers and monitors
--------------------

.. list-table::
   :header-rows: 1

   * - port group
     - bench side
   * - ``s_axis``
     - a queue of packets, sent one beat per cycle unless a run asks for idle cycles inside packets, at random or
       as a set number after the first beat. Data,
       ``tkeep``, ``tlast`` and ``tuser`` are random while ``s_axis_tvalid`` is low, ``tuser`` is random on beats
       other than the last, and bytes above ``tkeep`` are random.
   * - ``m_axis``
     - ``m_axis_tready`` high, low or random with a set percentage. Every beat taken goes to the model, and a beat
       left waiting must be presented again, unchanged, in the next cycle.
   * - WQE port
     - ``wqe_req_ready`` high, low or random. Every request taken goes to the model, and a request left waiting must
       stay, unchanged, until it is taken.
   * - feedthrough
     - new random ``ft_in_data`` and ``ft_in_side`` every cycle from the start of the run, with no reset, and
       ``ft_out`` compared with the input of two cycles before in every cycle from the third edge on.
   * - scan
     - ``scan_en`` low, ``scan_in`` random every cycle.

The pacing of the packet driver is set per packet. A paced packet starts only when the model knows that the
packet queue has a free record and the payload buffer enough segments, counting every earlier packet as holding
its record until 16 cycles after the start of its last copy and its segments until 16 cycles after its last copy
or its reply. A packet that misses or is dropped holds both until 24 cycles after its last beat, and one whose
member entries are all void until then or until the walks before it have ended, whichever is later, since its void
descriptors follow those walks. A packet found malformed by its admission beat takes no record. Unpaced packets are
sent back to back.

Reference model
---------------

The model reads each packet from its bytes when its first beat is taken. It checks the header as the specification
lists, including a frame that ends before its last header byte, looks the key up in its table, walks the member entries
and records the copies that the packet owes. A configuration packet is applied when its reply is taken, in order, so
that the model follows the block in the only places where the specification leaves the result open: an add of a new key
may be refused with status 0x01 when the stash is full, and a packet may find the command queue full (packet status 3)
while an earlier configuration packet is still unanswered. Every other status is predicted.

.. list-table::
   :header-rows: 1

   * - output
     - how the model judges it
   * - copy beats
     - every byte held by the copy, the byte enables, ``tlast`` on the exact beat, ``tuser`` on every beat
       (descriptor on beat 0, zero between, both error flags on the last). The copy is found by the IPv4
       identification in beat 0, which the bench makes unique, and must be the next copy owed. A copy whose packet
       ended early may stop at any length from the bytes received to ``40 + L``, and its bytes past those received
       are not compared.
   * - drops for room
     - a packet that shows no copies is taken as dropped for want of room, and the model checks that the packet
       queue or the payload buffer was surely full at its first beat. A packet that shows copies must not have met
       a surely full block. A record surely frees by 16 cycles after the first beat of the packet's last copy,
       and is surely held while more than 14 copies of it and earlier packets have not started at the port,
       since the copy queue and copy egress hold at most 14 descriptors. Segments count as held to the last beat
       of the packet's last copy, with a margin of 16 cycles.
   * - replies
     - both beats, every status byte, the tag and command count, and the eight counters, and the core cycles from the
       packet's last beat to the reply's first beat taken, which the bench bounds where the block is idle. The counters
       must lie between the events of every earlier packet (a reply leaves after all of them) and those events together
       with the events that later packets, taken before the reply's second beat, could have added. Runs read the
       counters when the block is quiet, so the two bounds meet.
   * - WQE requests
     - one per copy sent, with the copy's QP, length and user flags, bits 63 to 46 zero, in copy order for each
       QP. A request may come before its copy.
   * - order
     - copies in the order of their packets' first beats and in member-list order, and each reply after every copy
       of the data packets before its configuration packet.

The traffic of a run never reaches a key or a member entry that an unanswered configuration packet touches, and
member entries are rewritten only when no group reads them, as the specification asks of the management core.
The result of every packet is then fixed by the specification. The only exceptions are packets sent during an
update of their own group, in the ``config`` and ``changes`` runs, which may see the group before or after the
update. For such a packet the model keeps both member lists, which differ in their first QP. The list after the
update holds the member writes that the configuration packet makes ahead of it, since its commands are applied in
order. The first copy decides which list the lookup saw, and every later copy must follow that list. When the
update is the packet's first command, a packet that saw the group before it was looked up before the first command
took effect, so it must send all its copies before the reply, whether its first copy comes before the reply or
after it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 32 18

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - 1,024-byte payloads, IHL 5, to a group of four members, unpaced, for 2,600 cycles, both ready inputs high
     - every copy and request, the drops, the counters. Prints ``FIGURE egress_cycles_per_packet N``, the
       cycles from the first copy of the second delivered packet to that of the last, divided by the packets
       between, rounded up, and fails above 136
     - throughput, R1, R10
   * - ``latency``
     - one packet into an idle block at IHL 5, then one at IHL 15 with immediate data and three pad bytes, then
       two packets without commands into the idle block, the second after 300 idle cycles
     - prints ``FIGURE first_copy_cycles N``, the larger of the two packets' core cycles from the edge that takes
       the first beat to the edge that takes the first copy's first beat, and fails when either packet takes more
       than 11. Each reply within the idle reply time
     - first copy bound, R2
   * - ``table``
     - 256 member entries, then adds of random keys under traffic to groups already placed, past 768 groups until
       an add is refused for a full stash, a lookup of every key and 256 absent ones, deletes and re-adds under
       traffic, then a core reset a few cycles after a packet of 16 adds with traffic in flight. After the reset,
       on rows that the one group then held does not use, six groups whose keys share both candidate rows, so
       that two are left in the stash, and a seventh on the same rows, then the delete of the group on other rows,
       four packets without commands 200 to 400 cycles apart, then the six each added again with a new
       count and deleted one at a time, and the add of a fifth group on two full rows while back-to-back
       two-beat packets go to the four groups held in them for 200 cycles
     - every held group found and every other key missed, statuses 0x00, 0x01 and 0x02, then after the reset
       every key missed, counters from zero, the member list cleared (void copies), the first beat taken with
       ``s_axis_tready``'s rise. Six adds done and the seventh refused with status 0x01, which shows that the
       bench's row hashes match the block's, each of the four replies within the idle reply time, which shows
       that the stash retry armed by the delete ended, the new count of copies for all six groups, after each
       delete its group missed and counted in ``drop_miss`` and the others found, no packet during the
       eviction counted in ``drop_miss`` (these packets are unpaced, so the model may let some be dropped for
       room), and the fifth add done
     - table fill, kicks and stash, moves under lookup, R6, add of a stashed group, lookup during an eviction
   * - ``table``, then its stash retry part
     - the deletes of every group held, then five groups whose keys share both candidate rows P and five on rows Q,
       so that stash entry 0 holds a group of rows P and entry 1 one of rows Q. Then six rounds of the delete of a
       group on rows Q, 600 idle cycles, the add of a group on other rows, the add of a new group on rows Q and the
       add of another group on other rows, then one packet to every group held
     - ten adds done and the next refused with status 0x01, and in each round the first add done, the add on
       rows Q done and the last refused with status 0x01, so that the retry that the delete armed has placed the
       stashed group of rows Q in the freed slot, and every group held found
     - stash retry with both stash entries in use
   * - ``config``
     - configuration packets with an error at ``tlast``, eight bytes short, sixteen bytes long, a length that is
       not a whole number of commands, and 17 commands, each carrying an add, a delete and a member write, then
       every command status, IHL 6 to 15, a unicast destination, no commands, count-0 groups, twelve updates of a
       one-member group to two other members, each followed by a two-beat packet to the group after a gap of 0
       to 11 cycles, eight packets of 16 commands back to back, member writes at IHL 8 to 15 with every
       count from 1 to 16, and five refused packets each followed at once by a good one, the last a packet of 16
       commands cut off in its second beat
     - packet status 1, 2 or 3, command status 0x04, and traffic after each refused packet showing that nothing
       changed, command statuses 0x00 to 0x03, adds and deletes in order within and across packets, the copies
       of the member list before or after the update, and before the reply when the packet saw the list before
       it, and the command count and statuses of every reply. Prints how many packets saw each
     - second review case 3, reply after a hit in mid-configuration, errored configuration packet
   * - ``config``, then its member write part
     - twelve rounds of one configuration packet that writes a new QP into a free entry of member bank 1, whose
       old QP was written and answered before, and moves a one-member group onto it, between two deletes of absent
       keys. An unpaced packet to an eleven-member group in bank 1 follows 8 to 10 cycles after the configuration
       packet, and one to the moved group 18 to 21 cycles after it, so that the moved group is looked up just after
       the update and walked right after the eleven reads of the bank
     - every copy of a packet that saw the group moved goes to the new QP, never the old one, and at least one
       packet saw it moved before the reply. Prints how many packets saw the group moved and how many saw it before
     - member write order within a packet
   * - ``headers``
     - IHL 5 to 15, with and without immediate data, pad counts 0 to 3, random lengths and edge lengths, back to
       back, short packets whose lookups fall in adjacent cycles, eight times a three-beat packet with its P_Key
       in its last beat followed by two one-beat frames cut off after their P_Key and a two-beat packet, so that
       lookups fall due in three successive cycles, IHL 5 to 15 with idle cycles in 80% of the cycles inside
       each packet, a two-beat packet with an 8-byte payload to a
       group of two followed at once by 72 two-beat packets to an absent group, a 1,022-byte payload with two
       pad bytes, and a 4,096-byte payload at IHL 15
     - every copy, nothing sent for the one-beat frames, both copies of the two-beat packet with its own payload,
       the 1,022-byte case with exactly 1,022 payload bytes and no error flag
     - R2, second review case 1, short packet before its lookup result
   * - ``malformed``
     - one packet failing each header check (version, IHL, protocol, address, opcode, destination QP, ``L`` below 0
       and above 4,096, UDP port, checks in beats 1 and 2), each followed by a good packet, frames shorter and
       longer than their total length with and without ``tuser``, then 20 packets of 1,024 bytes to a group of
       count 0 and 20 to a live group, then 4,100 one-beat frames with version 6 back to back, and a frame
       131,072 bytes longer than its total length, more than 4,096 beats
     - nothing sent for a malformed packet and ``drop_malformed`` counted, length error and packet error flags,
       normal copies after the short and long frames, no drop after the count-0 group, ``drop_malformed`` exact
       past 4,096, where its 12-bit low half first wraps
     - R4, R5
   * - ``drops``
     - 160 packets to groups of one and three members and to absent groups with ``m_axis_tready`` at 60%, then
       twice, with ``m_axis_tready`` low, twelve packets to one member whose segment needs add up to 64, each
       24 cycles after the last beat of the one before, and a packet of one segment. Between the two, a miss of
       eleven segments behind two 4,096-byte packets to 20 members, then 49 rounds in which packets to one member
       take from none to 48 segments beyond their first and wait with ``m_axis_tready`` low, while misses of two
       and three segments end on the first row of their last segment, so that two segments are finished and
       freed in one cycle. Then ``m_axis_tready`` low, eight 1,024-byte
       packets and a 100-byte packet to four members, then four 4,096-byte packets and two 1,024-byte packets
     - both times all twelve packets kept and the thirteenth dropped, with ``drop_no_space`` and
       ``packets_replicated`` exact, so that no segment freed in either phase was lost, every packet that the queue
       sizes force kept or dropped as the model decides, and at least one packet dropped in each later phase, once for
       want of a record and once for want of segments
     - second review case 4
   * - ``backpressure``
     - random ``m_axis_tready`` and ``wqe_req_ready`` at 50%, then ``wqe_req_ready`` at 3% so that the lanes fill,
       then ``m_axis_tready`` at 90%, random lengths, IHL 5 to 8, immediate data, pad, packet errors and idle
       cycles inside packets, to eight groups of one to eight members
     - every beat and request, held beats and requests unchanged until taken
     - R1
   * - ``backpressure``, then its pacing part
     - six rounds in which ``m_axis_tready`` falls once the copy of a 4,096-byte packet to one member has started,
       so that it and two more packets hold 48 to 51 segments and two records, then four paced misses or drops of
       10 to 16 segments (an absent group, a destination QP that fails in beat 1, a slot of bad parity) and a paced
       hit or miss of as many. Then one paced stream of 60 two-beat packets in blocks of four misses or drops of
       one kind and a hit or miss
     - every hit kept and ``drop_no_space`` and ``drop_miss`` exact at each round's reply. Prints how many paced
       packets started at the first cycle at which the model gave them room, with segments and with a record as
       the limit, and fails below 6 and 12
     - the pacing rule for packets that miss or are dropped
   * - ``changes``
     - deletes, updates and member writes under traffic, a 64-member group walked by three packets while its
       delete is answered and its member region then rewritten with new QPs, and adds that move groups under
       traffic
     - the reply after all 192 copies, no copy or request to a new member from an old packet, traffic to deleted,
       updated and moved groups
     - R3, reply before a walk
   * - ``changes``, then its reply order part
     - eight rounds of a configuration packet of eight deletes of absent keys, then one that moves a four-member
       group to four other entries, then at once a 76-byte packet to the group whose second beat comes 100 cycles
       after its first. In the first four rounds a packet to the group goes ahead of the three
     - in each round the packet is looked up before the update and sends its four copies to the old entries, all
       before the reply
     - reply after a lookup whose header checks end late
   * - ``parity``
     - a slot and member entries written with inverted parity, an invalid member entry, an entry repaired, a slot
       replaced in place with inverted parity, payloads of up to 1,500 bytes so that void descriptors walk chains of
       up to six segments, then 65 packets to a group of 64 entries never written, each once the walk before it has
       ended, and the capacity case of the ``drops`` run
     - ``table_parity`` and ``void_copies``, no copy or request for a void entry, ``void_copies`` exact past 4,096,
       and all twelve packets of the capacity case kept and the thirteenth dropped
     - parity injection
   * - ``core_reset``
     - with ``wqe_req_ready`` low, traffic until egress stops on full lanes, then a core reset in the middle of a
       packet, a core reset in the middle of a copy with random ``m_axis_tready``, and a core reset in the middle
       of a 2,000-byte packet
     - ``s_axis_tready`` and ``m_axis_tvalid`` low in the cycle ``core_rst_n`` falls and while it is low,
       ``s_axis_tready`` high within 264 edges and then in every cycle, no ``m_axis_tvalid`` before a packet, at
       least 136 copies before egress stopped, the presented request held until ``wqe_req_ready``, no request
       of the lanes after it, the cut copy never finished, the first beat taken with ``s_axis_tready``'s rise,
       counters from zero
     - R6, R7, R8
   * - ``fab_reset``
     - fabric resets of 30 and 200 cycles under traffic with ``wqe_req_ready`` high, one of 4 cycles while a
       request waits with ``wqe_req_ready`` low, and one while idle
     - ``wqe_req_valid`` low in the cycle ``fab_rst_n`` falls and while it is low, and at the first three edges
       after it rises, the first request taken in the first cycle it is valid, requests of each QP in order with
       losses only among those made before the reset ended, ``wqe_lost`` between the lost requests not on the
       port and four more, nothing lost while idle
     - R7, R8

Every run also checks the feedthrough in every cycle, through both resets.

Protocol model cases
--------------------

Each counterexample of the protocol models (the protocol models document, section Directed testbench cases)
is a sequence in one run. The table cases choose their keys from the two row hashes that the specification
gives in its section Memories.

- Lookup during an eviction: ``table``, after the core reset. Keys C and D share A's h0 row as well as its h1 row,
  because an add fills way 0 first and would otherwise place them in way 0.
- Add of a stashed group: ``table``, after the core reset. Six groups are placed on the two rows instead of
  five, so that both stash entries are in use and a seventh add is refused. An update of a stashed group that
  the block took for a new key would then be refused as well.
- Reply before a walk: ``changes``, the sequence in which a 64-member group is walked by three packets while the
  delete of the group is answered, its entries are rewritten with new QPs and a new group is added on them.
  It covers the case in full, with payloads of 200 bytes instead of 1,024, which the order of the reply does not
  depend on, so it is not repeated.
- Reply after a hit in mid-configuration: ``config``, the twelve updates at growing gaps. In the last run on the
  committed RTL, 8 of the 12 packets saw the group before the update and 4 after it.
- Short packet before its lookup result: ``headers``, after the short packets whose lookups fall in adjacent
  cycles. Egress runs freely, so the two copies are read within a few cycles of the packet. The case therefore
  finds a segment freed before the lookup result only if a following packet takes it at once. The ``drops``
  run's capacity cases find any such free, since two-beat packets sit among packets that fill the 64 segments
  exactly while ``m_axis_tready`` is low, and a segment freed early would let the thirteenth packet in.
- Errored configuration packet: ``config``, the first refused packet, whose add of an absent group, delete and
  member write end with ``s_axis_tuser``, followed by a packet to the absent group that must miss. It covers
  the case in full, so it is not repeated.

Each check that these cases added was seen to fail once, in a copy of the bench built outside the repository
with one fault switched on at a time: the model given the wrong member list for the update, the reply order
check applied to a packet that saw the update, one delete of the stashed-row groups left out, the eviction's
miss count off by one, and h1 computed with the polynomial 0x1B, after which the seventh add was accepted.

Stash retry, member write order and reply order
-----------------------------------------------

Three parts of the ``table``, ``config`` and ``changes`` runs each show one rule that the RTL of commit 33a68ac
breaks. The design stands with its default copy queue of 8 descriptors, and each part is timed for it.

- Stash retry with both stash entries in use: ``table``, last. Rows P are filled first, so stash entry 0 holds a
  group of rows P, whose rows stay full, and only the group of rows Q in entry 1 can take the freed slot. The
  specification (section Group table) has each arming of a retry try every stash entry in use once, entry 0
  first. The bench cannot see which group of rows Q is in the stash, and the delete of that group frees its
  entry without a retry, so each of the six rounds deletes another group of rows Q. On that RTL the part fails at
  seeds 1 to 20, in the first round at 19 of them and in the third at seed 3.
- Member write before an update in one packet: ``config``, last. Copy egress takes at most one descriptor in two
  cycles, so after the copy queue has drained a walk reads its member bank in every cycle for only about a dozen
  reads. The member write must fall inside such a run of reads of its bank and the moved group's walk must end
  it. The first delete of the configuration packet puts the member write after the start of the eleven-member
  walk, and the second holds the reply back until the moved group has been walked. Without the second delete the
  reply comes between the two walks, and no round failed on that RTL. With it, the first round fails on that RTL
  at seeds 1 to 12, and 8 of 12 rounds fail when each is run alone.
- Reply after a lookup whose header checks end late: ``changes``, last. The update waits behind the eight deletes
  of the packet before it, so the packet to the group is looked up some 50 cycles before the update, and its
  header checks end only with its second beat, 100 cycles after its first. A round fails when the packet sees the
  group after the update, since the order would then go untested. The packet takes one of the four
  packet-context records in turn, and the reply waits on each record by a bit of its own. A round takes a fixed
  number of records, so the extra packet of the first four rounds puts the late packet in each of the four
  records in one half of the rounds, whether that number is even or odd. On that RTL the part fails in its first
  round at seed 1.

Readings of the specification
-----------------------------

The bench takes these readings where the specification leaves a choice.

- A copy of a packet that ended early holds at least every payload byte received. Its WQE request may give
  either the copy's length or ``40 + L``.
- The command count of a reply to a packet with a bad length (packet status 2) is taken from the reply, and its
  status bytes must be 0x04 below that count.
- A request already on the WQE port when a core reset comes, or presented in the five ``fab_clk`` edges after
  it, may belong to any copy made before the reset, sent or not.
- ``wqe_lost`` may count up to four requests that were read from the FIFO just before a fabric reset, because
  the core side sees reads late. A request on the port when ``fab_rst_n`` falls is lost and not counted.
- The outputs are not judged while their valid is low, because the specification gives no value for them.
- With ``m_axis_tready`` low, copy egress does not pass the whole first segment of the copy held at the port, so
  a packet whose first copy waits there keeps all its segments. A packet to one member has written its
  descriptor, and given back its record, 24 cycles after its last beat while fewer than 14 descriptors wait.
- Segments that a packet reserved and did not fill count as given back 16 cycles after its last beat.
- A packet that misses, or is dropped after its admission beat, gives back its record and segments at its last
  beat, whatever walks of earlier packets still wait for egress, since it sends no descriptor.
- The interface specification gives no time for a reply. The structure specification fixes it for a block with
  nothing in hand, since the insert engine starts a stash retry only after a delete that frees a slot or a retry
  that places its entry, and a retry that ends in the stash waits for the next delete. On the RTL, a packet
  without commands into an idle block is answered 10 core cycles after its last beat, and the bench allows 12.

Configuration packets at every IHL
----------------------------------

The config run sends configuration packets at every IHL from 8 to 15 with every command count from 1 to 16,
so that the one-command packets at IHL 8 to 10 end in their admission beat, and looks up a group over the
entries each packet wrote. It then sends each refused packet that reserved its commands (error flag, 8 and
40 bytes short, 16 bytes long) followed at once by a good packet of two member writes and an add over them.
These cases failed on the RTL before commit a05fc32, where a command entry that a packet reserved and did
not write was read in place of its own, and pass on it.

Counter wraps, freed segments and the idle reply time
-----------------------------------------------------

The ``malformed`` and ``parity`` runs carry ``drop_malformed`` and ``void_copies`` past the first wrap of their
low halves, the ``drops`` run frees two segments in one cycle across most of the buffer before a capacity case, and
the ``latency`` and ``table`` runs bound the idle reply time. Each of these checks was seen to fail once, in a copy
built outside the repository with one fault at a time: bit 15 of the prepared high half of ``drop_malformed`` stuck
at 1, which gave counter 4 as 134,221,842 against 4,114, bit 1 of the count of freed segments among segments 20 to 23
stuck at 0, after which the capacity case dropped one of its twelve packets, a stash retry that arms itself again
while it kicks with the other stash entry in use, which answered after 104 cycles, frames that end before their
last header byte taken as good, which sent copies that the model did not expect, and 4,000 frames and 60 void
packets instead of 4,100 and 65, which left the two counters short of 4,096.

The pacing rule that a packet that misses or is dropped gives its room back by its last beat is shown by the pacing
part of the ``backpressure`` run, which follows the backpressure traffic once that has drained, since the sign-off
allows twelve runs. On the committed RTL, 24 of its paced packets started at the first cycle at which the segments
of the packet before them were sure to be back, and 57 at the first cycle of a sure record. It was seen to fail at
each of nine seeds on three faults, each in a copy built outside the repository. The first keeps the written
segments of a packet whose lookup resolved with count 0 out of the free pool for 63 cycles, after which the run
dropped the last hit of a round ("dropped although a record and 11 segments were free") or, at two seeds, a miss or
drop before it, which the round's reply counted in ``drop_no_space``. The second holds the packet-context slot of a
miss for 40 cycles after ingress has finished with it, and the third returns the packet-queue record of a packet
dropped for a late check or for table parity 40 cycles late. Each dropped the hit that follows four packets of its
kind in the stream of two-beat packets. These results come from the pacing part run on its own. At one seed, the
first and third faults pass the twelve runs without the pacing part with the same results as the committed RTL, and
the second fails the ``table``, ``headers``, ``drops`` and ``changes`` runs too. With the pacing part inside the
``backpressure`` run, each of the three faults failed that run at seed 1, the first with a packet dropped although
a record and 13 segments were free.

Mutants that no run catches
---------------------------

The sign-off draws its mutants from the RTL and counts those that no run catches. These survivors change no
output in any run that fits the bench's time, for the reasons given.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``copy_egress.sv``, bit 118 of the reply beat select stuck at 0
     - On a reply's first beat the bit is bit 6 of the status byte of command 14, which is zero for every status.
       On its second beat it is bit 22 of ``drop_miss``, which rises after 4,194,304 misses, over 8 million core
       cycles at one lookup in two cycles and some two hundred times the length of all runs together.
   * - ``group_table.sv``, the lookup's read request stuck at 1 in the table macros' enable
     - The macros then also read the insert engine's rows in cycles that neither uses. No register takes those
       reads, since the lookup registers its result in the cycle after its own read and the engine captures its
       rows in the cycle after its own reads, so no output changes in any cycle.
   * - ``insert_engine.sv``, the in-hand entry's hold term stuck at 0
     - The in-hand entry is valid only during a kick sequence. Each of its steps but the last kicks again, which
       sets the valid bit whatever the term, and the last releases the entry, so the term never decides the bit.
   * - ``packet_context.sv``, the reset value of a slot's lookup flag stuck at 1
     - A free slot loads the flag in every cycle, so the reset value lasts one cycle, and no packet is admitted
       before the table clear after reset has ended.
   * - ``wqe_fifo.sv``, ``write_hold`` taken out of the write accept
     - The term changes only which word a write loads while the pointers are held, since the hold clears the
       write pointer ahead of any increment. The WQE queue starts no read of its RAM while the FIFO holds, and
       writes the FIFO in the cycle after its read, so a write meets the hold only in the hold's first cycle.
       It then loads the word at the old write pointer, which the queue's room check keeps out of the words
       the fabric side has yet to read. After the handshake both pointers start at zero and every word is
       written again before the write pointer that reaches the fabric side covers it.

The ``payload_buffer_manager.sv`` mutant that inverts a segment's hold flag when a lookup result comes in a
pop's cycle survived every run until the pacing part was added, which catches it.

The ``packet_context.sv`` mutant that holds one slot's reply wait bit at 0 survived until the reply order part
of the ``changes`` run sent its late packet in eight rounds, which put it in each of the four slots. Outside
the sign-off, each of the four variants of that mutant, one for each slot, failed the ``changes`` run in a
reply order round.

State
-----

In run 015's sign-off every run of the bench passed, in RTL and at gate level (24 gate-level runs), with lines at
100% and branches at 99.8% and no exclusion. The mutants reached 28 of 30 over all and 16 of 20 in control logic,
over the bars of 26 and 14. ``FIGURE first_copy_cycles`` read 11, the IHL 15 packet's, and ``FIGURE
egress_cycles_per_packet`` read 136. No check is left out of any run.

The pacing part of the ``backpressure`` run was added after that sign-off. Run 019 ran the sign-off's design,
bench, coverage, gate simulation and mutant groups with it over release 1.0.1's final netlist. All twelve runs
passed in RTL and at gate level, lines stayed at 100% and branches at 99.8%, and the mutants reached 28 of 30
over all and 17 of 20 in control logic. The bench was then locked with the pacing part in it. The sign-off of
run 023's build, whose scan chains differ, gave the same results, with 24 gate-level runs.

The pacing part has limits. The model allows a packet's room back up to 24 cycles after its last beat, and the
RTL returns it a few cycles after, so a release delayed by less than about 20 cycles passes. Its catch of the
first fault rests on about five segments of a miss still being held at the sure time. It sends IHL 5 headers
only, so admission at beat 1 and frames that end early are never the limiting case, and the third fault shows
only where four drops come in a row.

The stash retry part of the ``table`` run, the member write part of the ``config`` run and the reply order part of
the ``changes`` run were added after run 023's sign-off. With the RTL of 33a68ac the sign-off's bench group fails
the ``table``, ``config`` and ``changes`` runs in those parts and passes the other nine. With main's RTL it passes
all twelve, and its mutant group catches 28 of 30 mutants over all and 17 of 20 in control logic, each survivor
being one of the five listed above. In CI on a clean clone of 58de8f2 the coverage group covered all 1,247
lines and 648 branches. The sign-off of the mended RTL's final database (run 028) passed all twelve runs in
RTL and each of them at gate level on the synthesized and the final netlist, 24 gate-level runs from the seeds
``seed1``, ``seed2``, ``seed3`` and ``ones``, with the same coverage and mutant results. ``FIGURE
first_copy_cycles`` read 11, the IHL 15 packet's (9 for IHL 5), and ``FIGURE egress_cycles_per_packet`` read
136.

These parts have limits too. The stash retry part shows the fault only in a round whose delete frees a slot, so it
rests on six rounds. The member write part is fitted to the present timing of the member walk, the copy queue and
the insert engine, and a shift of a few cycles in any of them can move the runs of reads away from the write. It
writes one member entry before the update, so the case of several writes, where each waits for the one before it,
is not shown. The reply order part has one timing, and fails rather than pass when the packet sees the group after
the update.
