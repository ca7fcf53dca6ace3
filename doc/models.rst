Protocol models
===============

Two Murphi models check the protocol of orthez_mcd beside its RTL. The message model covers configuration
packets, lookups, the packet queue, the member walk, copy descriptors, copy egress and payload segments, with
every step as one atomic message. The table pipeline model covers the group table cycle by cycle, with both
cuckoo ways, the in-hand register, the stash, the lookup slot and the insert engine. Both are written at the
smallest size at which requests collide, and both are checked with rumur by ``make model``,
which runs outside CI and builds in ``build/model``.

Each model holds a few constants named ``*_RULE`` that are 0 for the behaviour the specification requires. The
make target also runs each model with one of them set to 1, standing for a scheme that the model showed to be
wrong, and passes only when that run fails with the expected message. This shows that every check can fail.

Message model
-------------

``model/messages.m`` holds the data packets, the configuration packets and the management core that sends them.
A data packet takes a packet-queue record and one or two segments at its first beat, writes its segments one
at a time, and ends at any point (on time, early, or late with its extra beats discarded). Its lookup is split
into the read of the table and the result, which puts the record into the packet queue on a hit or releases
the packet on a miss, both in the order of the packets' first beats. The fan-out expander walks the record at
the head of the packet queue one member entry per step and writes a COPY descriptor for a valid entry and a
VOID descriptor otherwise. Copy egress passes each written segment of the head descriptor once, releasing it,
and ends the copy at the packet's end. A configuration packet takes a record, carries one or two commands, and
ends with or without an error. Its commands are applied one per step after an error-free end, and its reply
enters the packet queue after the last command and after every lookup read before that command has left the
lookup pipeline. The management core keeps one configuration packet outstanding and rewrites a member entry
only when no group in the table uses it and no delete or move that stopped using it is unanswered.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - groups
     - 2, group 0 on entry 0, group 1 on entry 1 or on entries 0 and 1
   * - member entries
     - 2, entry e holding QP e, valid or void
   * - QPs
     - 2
   * - payload segments
     - 3, one or two per packet
   * - packet queue records
     - 2
   * - copy queue
     - 2 descriptors
   * - packets alive at once
     - 3
   * - commands per configuration packet
     - 1 or 2 (add, delete, member write), chosen from 9
   * - configuration packets outstanding
     - 1

A group is present when the table holds it at the moment its reply leaves. The model checks these properties,
each as an assertion at the step where it could fail or as an invariant.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - a refused configuration packet changes nothing
     - at the reply, no command of a refused packet has been applied
   * - the reply follows the copies of earlier lookups
     - at the reply, no packet that was looked up with a hit before the packet's first command still has a copy
       to send
   * - reuse of a member entry is safe
     - a member write never reaches an entry that a walk of an earlier packet will still read
   * - no segment is freed early
     - a freed segment has been written and no lookup, walk or descriptor may still read it
   * - no segment leaks
     - a finished packet holds no segment, and an idle block holds no segment or record
   * - copies to one QP stay in packet order
     - a copy to QP q never leaves after a copy of a younger packet to q
   * - unexpected messages
     - a release below zero, a read of a segment not held or not written, a reply with nothing outstanding and a
       queue overflow are errors
   * - no deadlock
     - from every state the block can drain to idle (a rumur liveness property), and no state is stuck

The model leaves out the WQE lanes and port, both resets, parity, the counters, malformed packets, drops at the
first beat (a packet that finds no record or segments does not enter), the command queue and its refusal (with
one packet outstanding it never fills), groups of count 0, byte lengths (a segment is the unit) and all timing,
including the lookup holding register and payload bank conflicts. A member write is applied in one step with
the command that carries it. Lookups read the table in one step, so a lookup that overlaps a command is checked
in the table pipeline model and not here. The model was first written with four packet slots, three values
for each member entry, sixteen commands and a record of each packet's commands, and ran past five minutes, so it was cut to the
sizes above. The content of a command is chosen when it is applied, which loses no behaviour, because nothing
reads a command before then.

Table pipeline model
--------------------

``model/table_pipeline.m`` fires one rule per ``core_clk`` edge. At each edge a lookup of any key may be
accepted when none was accepted at the previous edge, and its rows are read by both macros at the next edge,
which the insert engine therefore cannot use. The compare is registered one edge later, against the rows read
and against the in-hand register and the stash as they were at the edge at which the rows were read. The
insert engine uses every edge that no lookup read takes. An add reads both rows and then, in one edge, writes
the key into a free slot, or writes it over a victim that moves to the in-hand register at that edge. Each kick
reads the victim's row in the other way and then writes it, taking the next victim at the same edge. A chain
that reaches its bound moves the in-hand entry to the stash without a macro access. A delete reads both rows and
clears the slot. An add or delete of a key held in the stash uses no macro. When idle with a stash entry, the
engine reads that entry's rows and moves it into a free slot if one exists. The victim is chosen freely, so
every victim policy is covered.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - ways
     - 2, each of 2 rows of 2 slots
   * - keys
     - 5, keys 0 to 3 on row 0 of both ways, key 4 on row 0 of way 0 and row 1 of way 1
   * - stash
     - 2 entries
   * - kick bound
     - 2 (32 in the design)
   * - lookups
     - any key at any edge, at most one every two edges
   * - commands
     - add or delete of any key, one at a time

Idle fields (the in-hand key, the stash keys, the engine's key and counters, and the lookup stages) are
undefined whenever they are not in use.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - no miss of a present group
     - a lookup of a key that is present at its accept edge, with no command on that key starting until its
       result, hits, whether or not the key is being moved
   * - no hit on a deleted group
     - a lookup whose rows are read after the delete's write misses
   * - no duplicate
     - no key is held in two places among the slots, the in-hand register and the stash
   * - nothing lost
     - a present key that no command is changing is held in exactly one place, and a deleted one in none
   * - the engine finishes
     - every command ends within 2 + 4·(bound + 1) edges, and the engine can always return to idle
   * - reachability
     - a chain of two kicks and a stash entry are both reached (rumur covers)

The model leaves out the base and count of a group (a slot holds only its key), parity, the table clear, the
real CRC-8 hashes, the lookup holding register and member writes. It takes the insert engine's read data as
registered, so it does not model the macro output being replaced by a later read. With five keys the stash
never holds two entries at once and no add is refused, because both need seven keys (four in the rows, two in
the stash and one new). A run with six keys and a one-entry stash reached the refusal but had not finished after
280 s, so it was dropped. The refusal and a full stash are therefore covered only by the testbench's table fill.

Results
-------

These are the figures of the last run of ``make model``, with rumur 2025.02.02 on four
threads. The message model spends about 28 s exploring its states and the rest proving its liveness property.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - ``messages``
     - no error
     - 4,861,656
     - 174 s
   * - ``table_pipeline``
     - no error, both covers reached
     - 459,912
     - 43 s
   * - ``table_pipeline_compare_cycle`` (``SNAPSHOT_RULE`` 2)
     - no error
     - 459,912
     - 42 s
   * - ``messages_reply_rule`` (``REPLY_RULE`` 1)
     - fails as expected
     - 22,046
     - under 1 s
   * - ``messages_free_rule`` (``FREE_RULE`` 1)
     - fails as expected
     - 6
     - under 1 s
   * - ``messages_commit_rule`` (``COMMIT_RULE`` 1)
     - fails as expected
     - 986
     - under 1 s
   * - ``table_pipeline_issue_snapshot`` (``SNAPSHOT_RULE`` 1)
     - fails as expected
     - 121,231
     - 4 s
   * - ``table_pipeline_stash_rule`` (``STASH_RULE`` 1)
     - fails as expected
     - 293,751
     - 13 s

The state counts of the failing runs vary from run to run, because the search is threaded and stops at the
first error.

Rules for the specification
---------------------------

Writing and running the models fixed these rules. Each failing scheme below was found by the model, and each
counterexample is a directed testbench case.

Group table
~~~~~~~~~~~

- The in-hand register and the stash are compared as they are at the edge at which the macros sample the
  lookup's rows (E3 in the pipeline schedule), or as they are in the compare cycle after it. Both pass. Taking
  them at the edge that accepts the lookup (E2) is wrong. The smallest counterexample holds keys 1 and 4 in
  row 0 of way 0 and keys 0 and 2 in row 0 of way 1. An add of key 3, whose rows are both full, writes key 3
  over key 0 in way 1 at edge E2 and moves key 0 into the in-hand register at that edge. A lookup of key 0
  accepted at E2 takes the in-hand register as empty, reads row 0 of way 1 at E3 without key 0, and misses a
  group that is present throughout.
- A write that moves an entry into a row and the load of the victim into the in-hand register happen at the
  same edge, and the in-hand register is cleared at the edge that writes its entry to its new row.
- An add looks for its key in the stash as well as in the two rows, and an add of a key held in the stash
  updates that entry in place. Treating it as a new key is wrong. The smallest counterexample fills row 0 of
  both ways, sends a key to the stash through a failed chain, and then adds the same key again. The add writes
  it into a row, moving another group to the in-hand register, while it is still in the stash. A later delete
  removes one copy, and a lookup finds the deleted group.
- A delete of a key held in the stash clears the stash entry, without a macro access, and takes effect at that
  edge.
- A chain that reaches its bound moves the in-hand entry to a free stash entry. The stash can take it, because
  an add of a key that is in neither row nor the stash is refused when the stash is full, whether or not a
  free slot exists.
- A stash retry moves its entry only into a free slot of one of its rows, writing the slot and clearing the
  stash entry at the same edge. It never starts a chain, so it takes two macro slots and cannot cycle. A
  command waits for a retry in progress.
- The insert engine applies one command at a time, and a command starts only when the previous one, with its
  chain, has ended. With one read and one write per kick and a lookup at most every other edge, a command ends
  within 2 + 4·(bound + 1) cycles, 134 cycles for 32 kicks. This figure is derived from the model's step
  structure, not measured on the RTL.
- The insert engine registers both macros' read data at the edge after its read, because a lookup's read at
  that edge replaces the macro outputs. The model assumes this and does not check it.

Configuration packets and replies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Commands are applied only after the packet's last beat has been accepted without an error. A refused
  packet's commands are discarded unapplied. Applying them as they arrive is wrong: an add applied before an
  errored last beat stays in the table, and the reply then reports the packet refused.
- The reply enters the packet queue after its last command is written and after every lookup whose rows were
  read before that write has delivered its result. It waits only for those lookups, not for an empty lookup
  pipeline, which back-to-back lookups may never leave empty. Writing the reply descriptor as soon as the
  commands are done, behind the copies already queued, is wrong. In the smallest counterexample one configuration
  packet adds group 0 on entry 0 and then deletes it. A data packet to group 0 is looked up with a hit between
  the two commands, and the reply is written before the packet's record reaches the walk. The management core
  then rewrites entry 0, which the walk still reads.
- A member entry that a delete, or an add that moves its group to another region, stops using may be rewritten
  once that command's reply has left. The management core may not rewrite it in the same packet.
- A member write reaches its bank before the insert engine applies the next command, so a walk that follows a
  later add sees the written entry.

Segments
~~~~~~~~

- A segment is freed when ingress has written it, its reference count has been set by the packet's lookup
  (or the packet has missed), and the count is zero. Freeing it when it is written and its count is zero is
  wrong, because the count is zero until the lookup result. In the smallest counterexample a one-segment packet
  is written completely before its lookup result (a two-beat packet ends at E1, its result comes at E4), its
  segment is freed, and the packet's copies then read a segment that another packet may hold.
- At a packet's end, ingress frees the reserved segments that it did not use, whatever their count, and no
  descriptor releases a segment past the packet's end row.
- A VOID descriptor passes copy egress like a copy and releases each segment as it is written, but sends
  nothing, so it never releases a segment ahead of ingress.
- Records enter the packet queue in lookup order, and lookups issue in the order of the packets' first beats,
  so copies to one QP stay in packet order.

Directed testbench cases
------------------------

Each counterexample is a directed case for the top-level testbench. The groups are chosen by the bench from
the table hashes so that they collide as stated.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - lookup during an eviction
     - Add groups A and B whose h0 rows are equal, then C and D whose h1 rows equal that of A, so that both
       candidate rows of a fifth group E (with A's h0 and h1 rows) are full. Send one configuration packet that
       adds E, and from the same cycle send back-to-back two-beat data packets to A, B, C and D in turn for 200
       cycles, so that some lookup is accepted in the edge of each eviction write.
     - every data packet hits and makes its copies, and the reply reports the add done
   * - add of a stashed group
     - Add five groups that share both candidate rows (four slots), so that one of them is left in the stash.
       Add each of the five again with a new count and send a data packet to each. Then delete each and send
       a data packet to each after the delete's reply.
     - every packet before the deletes makes the new count of copies, and every packet after them misses and
       is counted in ``drop_miss``
   * - reply before a walk
     - Add group G of 64 members. Send a 1,024-byte data packet to G, and in the next cycle a configuration
       packet that deletes G. After its reply, rewrite G's 64 member entries with other QPs and valid set.
     - the reply leaves after all 64 copies of the data packet, and no copy goes to a rewritten QP
   * - reply after a hit in mid-configuration
     - Add group G of one member. Send a configuration packet with one add that updates G's count, and a
       two-beat data packet to G just after its first beat.
     - the data packet's copy leaves before the reply when its lookup came before the add
   * - short packet before its lookup result
     - Add group G of two members. Send a two-beat data packet to G (payload of 8 bytes, IHL 5), followed at once
       by two-beat packets to a missing group with different payloads until the buffer has cycled its 64
       segments.
     - both copies of the first packet carry its own 8 payload bytes
   * - errored configuration packet
     - Send a configuration packet with an add of a new group H and ``s_axis_tuser`` set on its last beat. Then
       send a data packet to H.
     - the reply has packet status 1 and command status 0x04, and the data packet misses
