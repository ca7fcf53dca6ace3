module reference_model;

  // a packet may release its record or segments this many cycles before or after the port shows it done
  localparam int  RELEASE_MARGIN = 16;
  localparam int  RECORDS = 4;
  // a packet's record is held until its walk has written its last descriptor, which waits while the copy
  // queue and copy egress are full, so at most this many descriptors can be written ahead of the port
  localparam int  DESCRIPTORS_AHEAD = 8 + 6;
  localparam int  SEGMENTS = 64;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam int KIND_DATA = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_MALFORMED = 2;

  localparam int OUT_HIT = 0;
  localparam int OUT_MISS = 1;
  localparam int OUT_PARITY = 2;

  localparam int STATE_PENDING = 0;
  localparam int STATE_DONE = 1;
  localparam int STATE_DROPPED = 2;

  // group table and member list
  typedef struct {
    bit [10:0] base;
    int count;
    bit bad_parity;
  } group_t;

  group_t groups[bit [43:0]];
  bit member_valid[2048];
  bit [23:0] member_qp[2048];
  bit [7:0] member_flags[2048];
  bit member_bad[2048];

  typedef struct {
    int kind;
    bit record;
    int outcome;
    bit [15:0] id;
    longint first_cycle;
    longint last_cycle;
    bit ended;
    int segments;
    int used;
    int received;
    bit [43:0] key;
    byte unsigned header[20];
    byte unsigned payload[$];
    int length;
    int received_payload;
    bit packet_error;
    bit length_error;
    bit [127:0] descriptor;
    bit [23:0] copy_qp[$];
    bit [7:0] copy_flags[$];
    int voids;
    int state;
    int copies_seen;
    longint first_copy_cycle;
    longint last_copy_start;
    longint copy_starts[$];
    longint copy_done[$];
    longint completion;
    int command_count;
    int packet_status;
    byte unsigned commands[$];
    bit reply_seen;
    longint reply_last;
    int racing_config;
    bit racing;
    bit race_first_command;
    bit reply_passed;
    bit saw_after;
    bit [23:0] after_qp[$];
    bit [7:0] after_flags[$];
    int after_entries[$];
    int after_voids;
  } packet_t;

  packet_t packets[$];
  int live_start;
  int next_unresolved;

  // output frame in progress
  bit frame_active;
  bit frame_is_reply;
  int frame_packet;
  int frame_beat;
  int frame_bytes;
  logic [255:0] reply_beat0_data;
  logic [127:0] reply_beat0_user;
  longint reply_beat0_cycle;

  // wqe scoreboard
  typedef struct {
    bit [23:0] qp;
    int length_min;
    int length_max;
    bit [7:0] flags;
    longint made;
  } wqe_t;

  wqe_t wqe_expected[$];
  bit [63:0] wqe_early[$];
  wqe_t wqe_stale[$];
  bit [63:0] wqe_stale_early[$];
  bit wqe_loss_allowed;
  longint wqe_loss_cutoff;
  int wqe_missing;
  int wqe_delivered;
  int unsigned wqe_lost_min;
  int unsigned wqe_lost_max;

  // results read by the bench
  int errors;
  longint now;
  int copies_observed;
  int replies_observed;
  int packets_delivered;
  int packets_dropped;
  longint delivered_start[$];
  bit [7:0] last_reply_status[16];
  int last_reply_packet_status;
  bit [15:0] last_reply_tag;
  longint last_reply_wait;
  int refused_adds;
  bit [31:0] last_counters[8];
  int races_before;
  int races_after;

  // lookups that the bench sends while a configuration packet changes their group's base or count
  bit race_armed;
  bit [43:0] race_key;
  int race_base;
  int race_count;
  bit [15:0] race_tag;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", now, text);
    $error("reference model mismatch");
    $finish;
  endfunction

  function automatic void clear_tables();
    groups.delete();
    for (int i = 0; i < 2048; i++) begin
      member_valid[i] = 0;
      member_qp[i] = 0;
      member_flags[i] = 0;
      member_bad[i] = 0;
    end
  endfunction

  // core reset: tables, queues and counters are cleared
  function automatic void core_reset();
    clear_tables();
    live_start = 0;
    next_unresolved = 0;
    frame_active = 0;
    frame_packet = -1;
    wqe_stale = wqe_expected;
    wqe_stale_early = wqe_early;
    wqe_expected.delete();
    wqe_early.delete();

    // requests of copies not yet sent may already be on their way
    foreach (packets[k]) begin
      if (packets[k].state == STATE_PENDING && has_copies(k)) begin
        for (int c = packets[k].copies_seen; c < packets[k].copy_qp.size(); c++) begin
          wqe_t entry;
          entry.qp = packets[k].copy_qp[c];
          entry.length_min = 40;
          entry.length_max = 40 + packets[k].length;
          entry.flags = packets[k].copy_flags[c];
          entry.made = now;
          wqe_stale.push_back(entry);
        end
      end
    end
    wqe_lost_min = 0;
    wqe_lost_max = 0;
    packets.delete();
  endfunction

  function automatic void end_stale_window();
    wqe_stale.delete();
    wqe_stale_early.delete();
  endfunction

  function automatic int bytes_to_int(input byte unsigned data[$], input int at, input int size);
    int value = 0;
    for (int i = 0; i < size; i++) begin
      value = (value << 8) | ((at + i < data.size()) ? data[at + i] : 0);
    end
    return value;
  endfunction

  function automatic int segments_for(input int span);
    if (span <= 0) begin
      return 0;
    end
    return (span + 255) / 256;
  endfunction

  // ingress: classify a packet from its bytes, as at its first beat
  function automatic int ingress_packet(input byte unsigned data[$], input bit tuser, input longint cycle);
    packet_t p;
    int version;
    int header_length;
    int total_length;
    int udp_port;
    int opcode;
    int immediate;
    int pad;
    int payload_start;
    bit [31:0] address;
    bit [15:0] pkey;
    bit [31:0] word;

    now = cycle;
    p.first_cycle = cycle;
    p.last_cycle = NEVER;
    p.ended = 0;
    p.state = STATE_PENDING;
    p.completion = NEVER;
    p.first_copy_cycle = NEVER;
    p.last_copy_start = NEVER;
    p.copy_starts.delete();
    p.reply_last = NEVER;
    p.racing_config = -1;
    p.racing = 0;
    p.race_first_command = 0;
    p.reply_passed = 0;
    p.saw_after = 0;
    p.received = data.size();
    version = data[0] >> 4;
    header_length = 4 * (data[0] & 8'h0f);
    total_length = bytes_to_int(data, 2, 2);
    p.id = bytes_to_int(data, 4, 2);
    p.segments = 0;
    p.kind = KIND_MALFORMED;
    p.outcome = OUT_MISS;
    p.voids = 0;
    p.copies_seen = 0;
    p.reply_seen = 0;
    p.packet_error = tuser;
    p.length_error = (data.size() != total_length);

    if (version == 4 && header_length >= 20 && data[9] == 17) begin
      udp_port = bytes_to_int(data, header_length + 2, 2);
      if (udp_port == 4792) begin
        p.kind = KIND_CONFIG;
      end else if (udp_port == 4791) begin
        p.kind = KIND_DATA;
      end
    end

    // a packet found malformed by its admission beat takes no packet-queue record
    p.record = p.kind != KIND_MALFORMED;

    // configuration packet
    if (p.kind == KIND_CONFIG) begin
      int span = total_length - header_length - 8;
      p.command_count = span / 16;
      if (span < 0 || span % 16 != 0 || span / 16 > 16) begin
        p.packet_status = 2;
      end else if (tuser || p.length_error) begin
        p.packet_status = 1;
      end else begin
        p.packet_status = 0;
      end
      for (int i = header_length + 8; i < data.size() && i < total_length; i++) begin
        p.commands.push_back(data[i]);
      end
    end

    // data packet checks
    if (p.kind == KIND_DATA) begin
      opcode = data[header_length + 8];
      immediate = (opcode == 8'h65);
      pad = (data[header_length + 9] >> 4) & 3;
      payload_start = header_length + 28 + 4 * immediate;
      p.length = total_length - payload_start - pad - 4;
      address = bytes_to_int(data, 16, 4);
      pkey = bytes_to_int(data, header_length + 10, 2);
      p.segments = segments_for(total_length - header_length - 28);
      if (data.size() < payload_start || address[31:28] != 4'he || (opcode != 8'h64 && opcode != 8'h65)
          || bytes_to_int(data, header_length + 13, 3) != 24'hffffff
          || p.length < 0 || p.length > 4096) begin
        p.kind = KIND_MALFORMED;
        if (p.segments > SEGMENTS) begin
          p.segments = SEGMENTS;
        end
      end
    end

    if (p.kind == KIND_DATA) begin
      p.key = {address[27:0], pkey};
      for (int i = 0; i < 20; i++) begin
        p.header[i] = data[i];
      end
      p.received_payload = data.size() - payload_start;
      if (p.received_payload < 0) begin
        p.received_payload = 0;
      end
      if (p.received_payload > p.length) begin
        p.received_payload = p.length;
      end
      for (int i = 0; i < p.received_payload; i++) begin
        p.payload.push_back(data[payload_start + i]);
      end
      p.used = (p.received_payload == 0) ? 1 : segments_for(p.received_payload);
      if (p.used > p.segments) begin
        p.used = p.segments;
      end
      p.descriptor = 0;
      p.descriptor[47:24] = bytes_to_int(data, header_length + 25, 3);
      p.descriptor[79:48] = bytes_to_int(data, header_length + 20, 4);
      if (immediate) begin
        word = bytes_to_int(data, header_length + 28, 4);
        p.descriptor[111:80] = word;
        p.descriptor[120] = 1;
      end
      p.descriptor[121] = data[header_length + 9][7];

      // lookup and walk
      if (!groups.exists(p.key)) begin
        p.outcome = OUT_MISS;
      end else if (groups[p.key].count == 0) begin
        p.outcome = OUT_MISS;
      end else if (groups[p.key].bad_parity) begin
        p.outcome = OUT_PARITY;
      end else begin
        p.outcome = OUT_HIT;
        for (int i = 0; i < groups[p.key].count; i++) begin
          int index = groups[p.key].base + i;
          if (member_valid[index] && !member_bad[index]) begin
            p.copy_qp.push_back(member_qp[index]);
            p.copy_flags.push_back(member_flags[index]);
          end else begin
            p.voids++;
          end
        end
      end
    end

    packets.push_back(p);
    if (race_armed && p.kind == KIND_DATA && p.key == race_key) begin
      race_start(packets.size() - 1);
    end
    return packets.size() - 1;
  endfunction

  // Each packet to the group until the reply may see it before or after the racing command. Both copy lists are
  // kept, and the first copy decides which one the lookup saw. The list after the command holds the member
  // writes that the configuration packet applies ahead of it.
  function automatic void expect_race(input bit [43:0] key, input int base, input int count, input bit [15:0] tag);
    race_armed = 1;
    race_key = key;
    race_base = base;
    race_count = count;
    race_tag = tag;
  endfunction

  function automatic bit [127:0] config_command(input int index, input int command);
    bit [127:0] c = 0;
    for (int j = 0; j < 16; j++) begin
      c[8 * j +: 8] = packets[index].commands[16 * command + j];
    end
    return c;
  endfunction

  function automatic bit [43:0] command_key(input bit [127:0] c);
    return {c[35:32], c[47:40], c[55:48], c[63:56], c[71:64], c[79:72]};
  endfunction

  function automatic void race_start(input int packet);
    int config_index = -1;
    int command = -1;
    for (int k = packets.size() - 1; k >= 0; k--) begin
      if (packets[k].kind == KIND_CONFIG && packets[k].id == race_tag) begin
        config_index = k;
        break;
      end
    end
    if (config_index >= 0) begin
      for (int i = 0; 16 * i + 15 < packets[config_index].commands.size(); i++) begin
        bit [127:0] c = config_command(config_index, i);
        if (c[7:0] == 8'h01 && command_key(c) == race_key) begin
          command = i;
          break;
        end
      end
    end
    if (config_index < 0 || command < 0 || packets[packet].outcome != OUT_HIT || race_count == 0) begin
      fail($sformatf("bench sequencing: racing packet id 0x%04h has no configuration packet or no hit before and after",
                     packets[packet].id));
      return;
    end

    // a packet whose first beat comes after the reply's first beat sees the command
    if (packets[config_index].reply_seen) begin
      race_armed = 0;
      return;
    end
    packets[packet].racing_config = config_index;
    packets[packet].race_first_command = command == 0;
    packets[packet].after_voids = 0;
    for (int i = 0; i < race_count; i++) begin
      int index = race_base + i;
      bit valid = member_valid[index];
      bit bad = member_bad[index];
      bit [23:0] qp = member_qp[index];
      bit [7:0] flags = member_flags[index];
      for (int j = 0; j < command; j++) begin
        bit [127:0] c = config_command(config_index, j);
        if (c[7:0] == 8'h03 && 11'({c[39:32], c[47:40]}) == index) begin
          valid = c[96];
          bad = c[8];
          qp = {c[79:72], c[87:80], c[95:88]};
          flags = c[71:64];
        end
      end
      if (valid && !bad) begin
        packets[packet].after_qp.push_back(qp);
        packets[packet].after_flags.push_back(flags);
        packets[packet].after_entries.push_back(index);
      end else begin
        packets[packet].after_voids++;
      end
    end
    if (packets[packet].after_qp.size() == 0 || packets[packet].after_qp[0] == packets[packet].copy_qp[0]) begin
      fail($sformatf("bench sequencing: racing packet id 0x%04h cannot tell the two states apart", packets[packet].id));
    end
    packets[packet].racing = 1;
    if (frame_active && frame_is_reply && reply_beat0_user[15:0] == race_tag) begin
      race_resolve(packet, 1);
    end
  endfunction

  // the first copy of a racing packet shows which list its lookup saw
  function automatic void race_first_copy(input int packet, input bit [23:0] qp);
    bit [15:0] id = packets[packet].id;
    bit [15:0] config_id = packets[packets[packet].racing_config].id;
    if (qp == packets[packet].after_qp[0]) begin
      race_resolve(packet, 1);
    end else if (qp == packets[packet].copy_qp[0]) begin
      race_resolve(packet, 0);
      if (packets[packet].reply_passed && packets[packet].race_first_command) begin
        fail({$sformatf("reply to configuration packet id 0x%04h left before the copies of packet id 0x%04h, ",
                        config_id, id),
              "which was looked up before the packet's first command took effect ",
              $sformatf("(first copy to QP 0x%06h of the list before the command)", qp)});
      end
    end else begin
      fail({$sformatf("packet id 0x%04h: first copy to QP 0x%06h, which is the group's first member neither ", id, qp),
            $sformatf("before configuration packet id 0x%04h (QP 0x%06h) nor after it (QP 0x%06h)", config_id,
                      packets[packet].copy_qp[0], packets[packet].after_qp[0])});
    end
  endfunction

  function automatic void race_resolve(input int packet, input bit after);
    packets[packet].racing = 0;
    packets[packet].saw_after = after;
    if (after) begin
      packets[packet].copy_qp = packets[packet].after_qp;
      packets[packet].copy_flags = packets[packet].after_flags;
      packets[packet].voids = packets[packet].after_voids;
      races_after++;
    end else begin
      races_before++;
    end
  endfunction

  function automatic void packet_last(input int index, input longint cycle);
    now = cycle;
    if (index < packets.size()) begin
      packets[index].last_cycle = cycle;
      packets[index].ended = 1;
    end
  endfunction

  function automatic bit has_copies(input int index);
    return packets[index].kind == KIND_DATA && packets[index].copy_qp.size() > 0;
  endfunction

  function automatic bit takes_record(input int index);
    return packets[index].state != STATE_DROPPED && packets[index].record;
  endfunction

  // latest cycle by which a packet has surely given back its segments, and its record when records is set
  function automatic longint free_latest(input int index, input longint previous, input bit records = 0);
    if (packets[index].kind == KIND_CONFIG) begin
      return packets[index].reply_seen ? packets[index].reply_last + RELEASE_MARGIN : NEVER;
    end
    if (records && has_copies(index)) begin
      return packets[index].last_copy_start == NEVER ? NEVER : packets[index].last_copy_start + RELEASE_MARGIN;
    end
    if (has_copies(index) || packets[index].state == STATE_DONE) begin
      return packets[index].completion == NEVER ? NEVER : packets[index].completion + RELEASE_MARGIN;
    end
    if (!packets[index].ended) begin
      return NEVER;
    end
    // A packet that misses or is dropped gives its room back at its last beat, but one whose member entries are
    // all void sends void descriptors, which may wait behind the walks of earlier packets.
    if (packets[index].kind != KIND_DATA || packets[index].outcome != OUT_HIT
        || packets[index].last_cycle + 8 + RELEASE_MARGIN > previous) begin
      return packets[index].last_cycle + 8 + RELEASE_MARGIN;
    end
    return previous;
  endfunction

  function automatic longint previous_free(input int index);
    longint previous = 0;
    for (int k = live_start; k < index; k++) begin
      if (takes_record(k) && packets[k].kind != KIND_CONFIG) begin
        previous = free_latest(k, previous);
      end
    end
    return previous;
  endfunction

  function automatic bit room_at(input int limit, input int need, input longint cycle);
    int held = 0;
    int segments = 0;
    longint previous = 0;
    longint free;
    for (int k = live_start; k < limit; k++) begin
      if (!takes_record(k)) begin
        continue;
      end
      free = free_latest(k, previous);
      if (packets[k].kind != KIND_CONFIG) begin
        previous = free;
      end
      if (free > cycle) begin
        segments += packets[k].segments;
      end
      if (free_latest(k, previous, 1) > cycle) begin
        held++;
      end
    end
    return held < RECORDS && segments + need <= SEGMENTS;
  endfunction

  // a packet is surely refused when records or segments are held by packets that cannot be done yet
  function automatic bit full_at(input int limit, input int need, input longint cycle);
    int held = 0;
    int segments = 0;
    int waiting = 0;
    for (int k = live_start; k < limit; k++) begin
      if (!takes_record(k)) begin
        continue;
      end
      if (packets[k].kind == KIND_CONFIG) begin
        if (!packets[k].reply_seen || packets[k].reply_last - RELEASE_MARGIN > cycle) begin
          held++;
        end
      end else if (has_copies(k)) begin
        foreach (packets[k].copy_starts[i]) begin
          if (packets[k].copy_starts[i] > cycle) begin
            waiting++;
          end
        end
        if (packets[k].copy_starts.size() < packets[k].copy_qp.size()) begin
          waiting += packets[k].copy_qp.size() - packets[k].copy_starts.size();
        end
        if (waiting > DESCRIPTORS_AHEAD) begin
          held++;
        end
        // segments reserved and not filled come back at the packet's last beat
        if (packets[k].last_copy_start == NEVER || packets[k].last_copy_start - RELEASE_MARGIN > cycle) begin
          segments += (packets[k].ended && packets[k].last_cycle + RELEASE_MARGIN < cycle) ? packets[k].used
                                                                                          : packets[k].segments;
        end
      end
    end
    return held >= RECORDS || segments + need > SEGMENTS;
  endfunction

  function automatic int segments_needed(input byte unsigned data[$]);
    int header_length = 4 * (data[0] & 8'h0f);
    int total_length = bytes_to_int(data, 2, 2);
    if (bytes_to_int(data, header_length + 2, 2) != 4791) begin
      return 0;
    end
    return segments_for(total_length - header_length - 28);
  endfunction

  // pacing: a packet whose first beat is taken at this cycle surely finds room
  function automatic bit room(input int need, input longint cycle);
    return room_at(packets.size(), need, cycle);
  endfunction

  function automatic void add_contribution(input int index, inout int unsigned counts[8]);
    if (packets[index].state == STATE_DROPPED) begin
      counts[2]++;
    end else if (packets[index].kind == KIND_MALFORMED) begin
      counts[4]++;
    end else if (packets[index].kind == KIND_DATA) begin
      if (packets[index].outcome == OUT_MISS) begin
        counts[3]++;
      end else if (packets[index].outcome == OUT_PARITY) begin
        counts[6]++;
      end else begin
        counts[0]++;
        counts[1] += packets[index].copy_qp.size();
        counts[5] += packets[index].voids;
      end
    end
  endfunction

  // settle a packet as sent or dropped, and check the choice against the room it had
  // the packets that may still hold room when a packet arrives, printed before a room failure
  function automatic void show_room(input int index);
    for (int k = live_start; k < index; k++) begin
      if (takes_record(k) && packets[k].kind == KIND_CONFIG) begin
        $display("  configuration packet id 0x%04h first beat %0d, reply ends %0d", packets[k].id, packets[k].first_cycle,
                 packets[k].reply_last);
      end else if (takes_record(k)) begin
        $display("  packet id 0x%04h first beat %0d, last copy from %0d to %0d, %0d segments", packets[k].id,
                 packets[k].first_cycle, packets[k].last_copy_start, packets[k].completion, packets[k].segments);
      end
    end
  endfunction

  function automatic void settle(input int index, input bit dropped);
    bit must_take;
    bit must_drop;
    // a packet that took no record has no room to check
    if (!packets[index].record) begin
      packets[index].completion = packets[index].first_cycle;
      packets[index].state = STATE_DONE;
      advance_live();
      return;
    end
    must_take = room_at(index, packets[index].segments, packets[index].first_cycle);
    must_drop = full_at(index, packets[index].segments, packets[index].first_cycle);
    if (dropped && must_take) begin
      show_room(index);
      fail($sformatf("packet id 0x%04h (first beat at cycle %0d) was dropped although a record and %0d segments were free",
                     packets[index].id, packets[index].first_cycle, packets[index].segments));
    end
    if (!dropped && must_drop) begin
      show_room(index);
      fail($sformatf("packet id 0x%04h (first beat at cycle %0d) was sent although no record or segments were free",
                     packets[index].id, packets[index].first_cycle));
    end
    if (!has_copies(index) && !must_take && !must_drop) begin
      fail($sformatf("bench sequencing: packet id 0x%04h without copies was offered while room was undecided",
                     packets[index].id));
    end
    if (dropped) begin
      packets[index].state = STATE_DROPPED;
      packets_dropped++;
    end else begin
      if (!has_copies(index)) begin
        packets[index].completion = free_latest(index, previous_free(index)) - RELEASE_MARGIN;
      end
      packets[index].state = STATE_DONE;
    end
    advance_live();
  endfunction

  // packets finished well before the oldest packet still to be settled no longer bear on room
  function automatic void advance_live();
    longint horizon = (next_unresolved < packets.size()) ? packets[next_unresolved].first_cycle : now;
    while (live_start < next_unresolved && packets[live_start].state != STATE_PENDING
           && (packets[live_start].state == STATE_DROPPED || packets[live_start].completion + 4 * RELEASE_MARGIN < horizon)) begin
      live_start++;
    end
  endfunction

  // packets before this index that have not shown copies are settled
  function automatic void settle_before(input int limit, input bit at_reply);
    for (int k = next_unresolved; k < limit; k++) begin
      if (packets[k].kind == KIND_CONFIG || packets[k].state != STATE_PENDING) begin
        continue;
      end
      if (has_copies(k)) begin
        if (packets[k].copies_seen != 0) begin
          fail($sformatf("%s while packet id 0x%04h has sent %0d of its %0d copies",
                         at_reply ? "reply" : "copy", packets[k].id, packets[k].copies_seen, packets[k].copy_qp.size()));
        end
        settle(k, 1);
      end else begin
        settle(k, packets[k].record && full_at(k, packets[k].segments, packets[k].first_cycle));
      end
    end
    while (next_unresolved < limit && next_unresolved < packets.size()
           && (packets[next_unresolved].state != STATE_PENDING || packets[next_unresolved].kind == KIND_CONFIG)) begin
      next_unresolved++;
    end
  endfunction

  function automatic void wqe_push(input bit [23:0] qp, input int length_min, input int length_max, input bit [7:0] flags);
    wqe_t entry;
    entry.qp = qp;
    entry.length_min = length_min;
    entry.length_max = length_max;
    entry.flags = flags;
    entry.made = now;
    for (int i = 0; i < wqe_early.size(); i++) begin
      if (wqe_early[i][23:0] == qp) begin
        if (wqe_matches(entry, wqe_early[i])) begin
          wqe_early.delete(i);
          wqe_delivered++;
          return;
        end
        if (wqe_loss_allowed && entry.made <= wqe_loss_cutoff) begin
          wqe_missing++;
          return;
        end
        fail($sformatf("wqe request 0x%016h taken before its copy, expected qp 0x%06h length %0d flags 0x%02h",
                       wqe_early[i], qp, length_max, flags));
        return;
      end
    end
    wqe_expected.push_back(entry);
  endfunction

  function automatic bit wqe_matches(input wqe_t entry, input bit [63:0] data);
    return data[23:0] == entry.qp && int'(data[37:24]) >= entry.length_min && int'(data[37:24]) <= entry.length_max
           && data[45:38] == entry.flags && data[63:46] == 0;
  endfunction

  // a request taken on the wqe port
  function automatic void wqe_taken(input bit [63:0] data, input bit stale_window, input longint cycle);
    now = cycle;
    if (stale_window) begin
      for (int i = 0; i < wqe_stale.size(); i++) begin
        if (wqe_stale[i].qp == data[23:0]) begin
          if (!wqe_matches(wqe_stale[i], data)) begin
            fail($sformatf("wqe request 0x%016h after core reset is not the next one of its qp", data));
          end
          wqe_stale.delete(i);
          return;
        end
      end
      for (int i = 0; i < wqe_stale_early.size(); i++) begin
        if (wqe_stale_early[i] == data) begin
          wqe_stale_early.delete(i);
          return;
        end
      end
    end
    for (int i = 0; i < wqe_expected.size(); i++) begin
      if (wqe_expected[i].qp == data[23:0]) begin
        if (wqe_matches(wqe_expected[i], data)) begin
          wqe_expected.delete(i);
          wqe_delivered++;
          return;
        end
        if (wqe_loss_allowed && wqe_expected[i].made <= wqe_loss_cutoff) begin
          wqe_expected.delete(i);
          wqe_missing++;
          i--;
          continue;
        end
        fail($sformatf("wqe request 0x%016h, expected qp 0x%06h length %0d to %0d flags 0x%02h",
                       data, wqe_expected[i].qp, wqe_expected[i].length_min, wqe_expected[i].length_max,
                       wqe_expected[i].flags));
        return;
      end
    end
    if (data[63:46] != 0) begin
      fail($sformatf("wqe request 0x%016h has nonzero bits 63 to 46", data));
    end
    wqe_early.push_back(data);
  endfunction

  // the request that a core reset leaves on the port must be the next one of its qp made before the reset
  function automatic void wqe_check_held(input bit [63:0] data);
    for (int i = 0; i < wqe_stale.size(); i++) begin
      if (wqe_stale[i].qp == data[23:0]) begin
        if (!wqe_matches(wqe_stale[i], data)) begin
          fail($sformatf("wqe request 0x%016h held through core reset is not the next one of its qp", data));
        end
        wqe_stale.delete(i);
        return;
      end
    end
    for (int i = 0; i < wqe_stale_early.size(); i++) begin
      if (wqe_stale_early[i] == data) begin
        wqe_stale_early.delete(i);
        return;
      end
    end
    fail($sformatf("wqe request 0x%016h held through core reset matches no request made before it", data));
  endfunction

  // every expected request has been taken, apart from those a fabric reset may lose
  function automatic void wqe_settle();
    for (int i = 0; i < wqe_expected.size(); i++) begin
      if (wqe_loss_allowed && wqe_expected[i].made <= wqe_loss_cutoff) begin
        wqe_missing++;
      end else begin
        fail($sformatf("wqe request for qp 0x%06h length %0d flags 0x%02h never taken",
                       wqe_expected[i].qp, wqe_expected[i].length_max, wqe_expected[i].flags));
      end
    end
    wqe_expected.delete();
    if (wqe_early.size() != 0) begin
      fail($sformatf("wqe request 0x%016h matches no copy", wqe_early[0]));
    end
  endfunction

  function automatic bit [7:0] copy_byte(input int index, input int position);
    if (position < 20) begin
      return 0;
    end
    if (position < 40) begin
      return packets[index].header[position - 20];
    end
    return packets[index].payload[position - 40];
  endfunction

  // one beat taken on m_axis
  function automatic void egress_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                                      input logic [127:0] user, input longint cycle);
    now = cycle;
    if (!frame_active) begin
      frame_active = 1;
      frame_beat = 0;
      frame_bytes = 0;
      frame_is_reply = user[127];
      if (frame_is_reply) begin
        reply_beat0_data = data;
        reply_beat0_user = user;
        reply_beat0_cycle = cycle;
        if (last) begin
          fail("reply beat 0 carries m_axis_tlast");
        end
        if (keep != '1) begin
          fail($sformatf("reply beat 0 m_axis_tkeep 0x%08h", keep));
        end
        frame_beat = 1;
        return;
      end
      start_copy(data, cycle);
    end else if (frame_is_reply) begin
      reply_beat1(data, keep, last, user, cycle);
      frame_active = 0;
      return;
    end
    copy_beat(data, keep, last, user, cycle);
  endfunction

  function automatic void start_copy(input logic [255:0] data, input longint cycle);
    bit [15:0] id = {data[24*8 +: 8], data[25*8 +: 8]};
    int k;
    if (frame_packet < packets.size() && frame_packet >= 0 && packets[frame_packet].state == STATE_PENDING
        && packets[frame_packet].copies_seen > 0 && has_copies(frame_packet)) begin
      if (packets[frame_packet].id != id) begin
        fail($sformatf("copy of packet id 0x%04h before the remaining %0d copies of packet id 0x%04h",
                       id, packets[frame_packet].copy_qp.size() - packets[frame_packet].copies_seen,
                       packets[frame_packet].id));
      end
      return;
    end
    for (k = next_unresolved; k < packets.size(); k++) begin
      if (packets[k].state == STATE_PENDING && has_copies(k) && packets[k].id == id) begin
        break;
      end
    end
    if (k >= packets.size()) begin
      fail($sformatf("copy with IPv4 identification 0x%04h matches no packet waiting for copies", id));
      return;
    end
    settle_before(k, 0);
    frame_packet = k;
  endfunction

  function automatic void copy_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                                    input logic [127:0] user, input longint cycle);
    int index = frame_packet;
    int copy = packets[index].copies_seen;
    int full = 40 + packets[index].length;
    int known = 40 + packets[index].received_payload;
    bit runt = packets[index].received_payload < packets[index].length;
    int valid_bytes = 0;
    logic [127:0] expected_user;
    string where = $sformatf("packet id 0x%04h copy %0d beat %0d", packets[index].id, copy, frame_beat);

    // byte enables
    if (!last) begin
      if (keep != '1) begin
        fail($sformatf("%s: m_axis_tkeep 0x%08h on a beat that is not the last", where, keep));
      end
      valid_bytes = 32;
    end else begin
      while (valid_bytes < 32 && keep[valid_bytes]) begin
        valid_bytes++;
      end
      if (valid_bytes == 0 || keep != (33'h1 << valid_bytes) - 1) begin
        fail($sformatf("%s: last beat m_axis_tkeep 0x%08h is not contiguous from bit 0", where, keep));
      end
    end
    if (frame_bytes + valid_bytes > full) begin
      fail($sformatf("%s: copy runs past its %0d bytes", where, full));
    end
    if (last && !runt && frame_bytes + valid_bytes != full) begin
      fail($sformatf("%s: copy ends after %0d bytes, expected %0d", where, frame_bytes + valid_bytes, full));
    end
    if (last && runt && frame_bytes + valid_bytes < known) begin
      fail($sformatf("%s: copy of a short packet ends after %0d bytes, before the %0d bytes received",
                     where, frame_bytes + valid_bytes, known));
    end
    if (last && frame_beat == 0) begin
      fail($sformatf("%s: copy of one beat", where));
    end

    // data
    for (int i = 0; i < valid_bytes; i++) begin
      int position = frame_bytes + i;
      if (position < known && data[8 * i +: 8] != copy_byte(index, position)) begin
        fail($sformatf("%s: byte %0d is 0x%02h, expected 0x%02h", where, position, data[8 * i +: 8],
                       copy_byte(index, position)));
      end
    end

    // sideband
    if (frame_beat == 0 && copy == 0 && packets[index].racing) begin
      race_first_copy(index, user[23:0]);
    end
    if (frame_beat == 0 && packets[index].saw_after && user[23:0] != packets[index].copy_qp[copy]) begin
      fail($sformatf("%s: QP 0x%06h, expected QP 0x%06h of member entry %0d as configuration packet id 0x%04h left it",
                     where, user[23:0], packets[index].copy_qp[copy], packets[index].after_entries[copy],
                     packets[packets[index].racing_config].id));
    end
    expected_user = 0;
    if (frame_beat == 0) begin
      expected_user = packets[index].descriptor;
      expected_user[23:0] = packets[index].copy_qp[copy];
      expected_user[119:112] = packets[index].copy_flags[copy];
    end
    if (last) begin
      expected_user[1:0] = {packets[index].length_error, packets[index].packet_error};
    end
    if (user !== expected_user) begin
      fail($sformatf("%s: m_axis_tuser 0x%032h, expected 0x%032h", where, user, expected_user));
    end

    if (frame_beat == 0) begin
      packets[index].copy_starts.push_back(cycle);
      if (copy == 0) begin
        packets[index].first_copy_cycle = cycle;
        delivered_start.push_back(cycle);
      end
      if (copy == packets[index].copy_qp.size() - 1) begin
        packets[index].last_copy_start = cycle;
      end
    end
    frame_bytes += valid_bytes;
    frame_beat++;
    if (last) begin
      if (!packets[index].ended) begin
        fail($sformatf("%s: copy ends before its packet's last beat has been taken", where));
      end
      wqe_push(packets[index].copy_qp[copy], runt ? frame_bytes : full, full, packets[index].copy_flags[copy]);
      packets[index].copy_done.push_back(cycle);
      packets[index].copies_seen++;
      copies_observed++;
      frame_active = 0;
      if (packets[index].copies_seen == packets[index].copy_qp.size()) begin
        packets[index].completion = cycle;
        settle(index, 0);
        packets_delivered++;
      end
    end
  endfunction

  // apply the commands of an accepted configuration packet, following the reply where the model cannot know
  function automatic void apply_commands(input int index, input logic [255:0] reply, output bit [7:0] status[16]);
    for (int i = 0; i < 16; i++) begin
      status[i] = 0;
    end
    for (int i = 0; i < packets[index].command_count; i++) begin
      byte unsigned c[16];
      bit [43:0] key;
      int base;
      int count;
      int member;
      for (int j = 0; j < 16; j++) begin
        c[j] = packets[index].commands[16 * i + j];
      end
      key = {c[4][3:0], c[5], c[6], c[7], c[8], c[9]};
      base = {c[10], c[11]};
      count = c[12];
      case (c[0])
        8'h00: status[i] = 8'h00;
        8'h01: begin
          if (count > 64 || base + count > 2048) begin
            status[i] = 8'h03;
          end else if (groups.exists(key)) begin
            groups[key].base = base;
            groups[key].count = count;
            groups[key].bad_parity = c[1][0];
            status[i] = 8'h00;
          end else if (reply[8 * i +: 8] == 8'h01) begin
            status[i] = 8'h01;
            refused_adds++;
          end else begin
            groups[key] = '{base: base, count: count, bad_parity: c[1][0]};
            status[i] = 8'h00;
          end
        end
        8'h02: begin
          if (groups.exists(key)) begin
            groups.delete(key);
            status[i] = 8'h00;
          end else begin
            status[i] = 8'h02;
          end
        end
        8'h03: begin
          member = {c[4], c[5]};
          member_flags[member] = c[8];
          member_qp[member] = {c[9], c[10], c[11]};
          member_valid[member] = c[12][0];
          member_bad[member] = c[1][0];
          status[i] = 8'h00;
        end
        default: status[i] = 8'h03;
      endcase
    end
  endfunction

  function automatic void reply_beat1(input logic [255:0] data, input logic [31:0] keep, input logic last,
                                      input logic [127:0] user, input longint cycle);
    int index;
    bit [7:0] status[16];
    int packet_status;
    logic [127:0] expected_user;
    logic [255:0] expected_data;
    int unsigned low[8];
    int unsigned high[8];
    string where;

    for (index = live_start; index < packets.size(); index++) begin
      if (packets[index].kind == KIND_CONFIG && !packets[index].reply_seen && packets[index].state != STATE_DROPPED) begin
        break;
      end
    end
    if (index >= packets.size()) begin
      fail($sformatf("reply with tag 0x%04h matches no configuration packet", reply_beat0_user[15:0]));
      return;
    end
    where = $sformatf("reply to configuration packet id 0x%04h", packets[index].id);
    if (!packets[index].ended) begin
      fail($sformatf("%s leaves before the packet's last beat", where));
    end
    settle_before(index, 1);

    // status bytes
    packet_status = packets[index].packet_status;
    if (packet_status == 0 && reply_beat0_data[16 * 8 +: 8] == 3 && queue_full_possible(index)) begin
      packet_status = 3;
    end
    if (packet_status == 0) begin
      apply_commands(index, reply_beat0_data, status);
    end else begin
      for (int i = 0; i < 16; i++) begin
        status[i] = (i < packets[index].command_count) ? 8'h04 : 8'h00;
      end
    end
    expected_data = 0;
    for (int i = 0; i < 16; i++) begin
      expected_data[8 * i +: 8] = status[i];
    end
    expected_data[16 * 8 +: 8] = packet_status;
    expected_user = 0;
    expected_user[15:0] = packets[index].id;
    expected_user[20:16] = packets[index].command_count;
    expected_user[127] = 1;
    if (packets[index].packet_status == 2) begin
      // the command count of a packet with a bad length is not defined, so the reply's own is used
      expected_user[20:16] = reply_beat0_user[20:16];
      for (int i = 0; i < 16; i++) begin
        expected_data[8 * i +: 8] = (i < reply_beat0_user[20:16]) ? 8'h04 : 8'h00;
      end
    end
    if (reply_beat0_data !== expected_data) begin
      fail($sformatf("%s: beat 0 m_axis_tdata 0x%064h, expected 0x%064h", where, reply_beat0_data, expected_data));
    end
    if (reply_beat0_user !== expected_user) begin
      fail($sformatf("%s: beat 0 m_axis_tuser 0x%032h, expected 0x%032h", where, reply_beat0_user, expected_user));
    end
    if (!last || keep != '1 || user != 0) begin
      fail($sformatf("%s: beat 1 tlast %0b tkeep 0x%08h tuser 0x%032h", where, last, keep, user));
    end

    packets[index].reply_seen = 1;
    packets[index].reply_last = cycle;
    packets[index].completion = cycle;
    packets[index].state = STATE_DONE;
    replies_observed++;
    last_reply_tag = packets[index].id;
    last_reply_wait = reply_beat0_cycle - packets[index].last_cycle;
    last_reply_packet_status = packet_status;
    for (int i = 0; i < 16; i++) begin
      last_reply_status[i] = status[i];
    end

    // A packet that saw the group as it was before the packet's first command sends every copy before the reply.
    // One that has sent no copy yet is judged by its first copy.
    if (race_armed && race_tag == packets[index].id) begin
      race_armed = 0;
    end
    for (int k = index + 1; k < packets.size(); k++) begin
      if (packets[k].racing_config != index || packets[k].state == STATE_DROPPED) begin
        continue;
      end
      if (packets[k].racing) begin
        packets[k].reply_passed = 1;
      end else if (!packets[k].saw_after && packets[k].race_first_command
                   && packets[k].copies_seen < packets[k].copy_qp.size()) begin
        fail($sformatf("%s leaves before copy %0d of packet id 0x%04h, which saw the group before the command",
                       where, packets[k].copies_seen, packets[k].id));
      end
    end

    // counters
    counter_bounds(index, reply_beat0_cycle, cycle, low, high);
    for (int k = 0; k < 8; k++) begin
      last_counters[k] = data[32 * k +: 32];
      if (data[32 * k +: 32] < low[k] || data[32 * k +: 32] > high[k]) begin
        if (low[k] == high[k]) begin
          fail($sformatf("%s: counter %0d is %0d, expected %0d", where, k, data[32 * k +: 32], low[k]));
        end else begin
          fail($sformatf("%s: counter %0d is %0d, expected %0d to %0d", where, k, data[32 * k +: 32], low[k], high[k]));
        end
      end
    end
  endfunction

  // a configuration packet may find the command queue full while an earlier one still waits for its reply
  function automatic bit queue_full_possible(input int index);
    for (int k = live_start; k < index; k++) begin
      if (packets[k].kind == KIND_CONFIG && packets[k].state != STATE_DROPPED
          && (!packets[k].reply_seen || packets[k].reply_last > packets[index].first_cycle)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a reply's counters include every earlier packet's events, and may include those of later packets
  function automatic void counter_bounds(input int index, input longint beat0, input longint beat1,
                                         output int unsigned low[8], output int unsigned high[8]);
    for (int k = 0; k < 8; k++) begin
      low[k] = 0;
      high[k] = 0;
    end
    for (int j = 0; j < packets.size(); j++) begin
      if (j < index) begin
        add_contribution(j, low);
        add_contribution(j, high);
        continue;
      end
      if (j == index || packets[j].first_cycle > beat1) begin
        continue;
      end
      if (packets[j].state != STATE_PENDING) begin
        add_contribution(j, high);
      end else if (packets[j].kind == KIND_MALFORMED) begin
        high[4]++;
        high[2]++;
      end else if (packets[j].kind == KIND_DATA) begin
        high[2]++;
        if (packets[j].outcome == OUT_MISS) begin
          high[3]++;
        end else if (packets[j].outcome == OUT_PARITY) begin
          high[6]++;
        end else begin
          high[0]++;
          high[1] += packets[j].copy_qp.size();
          high[5] += packets[j].voids;
        end
      end
      if (packets[j].kind == KIND_DATA && packets[j].state != STATE_DROPPED) begin
        if (packets[j].first_copy_cycle < beat0) begin
          low[0]++;
        end
        foreach (packets[j].copy_done[c]) begin
          if (packets[j].copy_done[c] < beat0) begin
            low[1]++;
          end
        end
      end
    end
    low[7] = wqe_lost_min;
    high[7] = wqe_lost_max;
  endfunction

  // end of a run: every packet has shown its copies or is settled as dropped
  function automatic void settle_all(input longint cycle);
    now = cycle;
    if (frame_active) begin
      fail("m_axis frame left open");
    end
    settle_before(packets.size(), 1);
    foreach (packets[k]) begin
      if (packets[k].kind == KIND_CONFIG && !packets[k].reply_seen) begin
        fail($sformatf("configuration packet id 0x%04h has no reply", packets[k].id));
      end
    end
    wqe_settle();
  endfunction

  // nothing is being sent and no reply is owed; packets that showed no copies are settled once the outputs are quiet
  function automatic bit idle();
    for (int k = live_start; k < packets.size(); k++) begin
      if (packets[k].kind == KIND_CONFIG && packets[k].state == STATE_PENDING) begin
        return 0;
      end
    end
    return !frame_active && wqe_expected.size() == 0 && wqe_early.size() == 0;
  endfunction

  function automatic void settle_quiet(input longint cycle);
    now = cycle;
    settle_before(packets.size(), 1);
  endfunction

  function automatic int last_latency();
    for (int k = packets.size() - 1; k >= 0; k--) begin
      if (packets[k].kind == KIND_DATA && packets[k].first_copy_cycle != NEVER) begin
        return packets[k].first_copy_cycle - packets[k].first_cycle;
      end
    end
    return -1;
  endfunction

  function automatic bit reply_seen_for(input bit [15:0] tag);
    for (int k = packets.size() - 1; k >= 0; k--) begin
      if (packets[k].kind == KIND_CONFIG && packets[k].id == tag) begin
        return packets[k].reply_seen;
      end
    end
    return 0;
  endfunction

  // a group is steady when no configuration packet still waiting for its reply touches its key or members
  function automatic bit group_steady(input bit [43:0] key);
    int base = 0;
    int count = 0;
    // reading an absent entry of an associative array would create it
    if (groups.exists(key)) begin
      base = groups[key].base;
      count = groups[key].count;
    end
    for (int k = live_start; k < packets.size(); k++) begin
      if (packets[k].kind != KIND_CONFIG || packets[k].reply_seen) begin
        continue;
      end
      for (int i = 0; 16 * i + 15 < packets[k].commands.size(); i++) begin
        byte unsigned opcode = packets[k].commands[16 * i];
        bit [43:0] command_key = {packets[k].commands[16 * i + 4][3:0], packets[k].commands[16 * i + 5],
                                  packets[k].commands[16 * i + 6], packets[k].commands[16 * i + 7],
                                  packets[k].commands[16 * i + 8], packets[k].commands[16 * i + 9]};
        int member = {packets[k].commands[16 * i + 4], packets[k].commands[16 * i + 5]};
        if ((opcode == 8'h01 || opcode == 8'h02) && command_key == key) begin
          return 0;
        end
        if (opcode == 8'h03 && member >= base && member < base + count) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // whether a packet, found by its identification, was kept or dropped for room once it has settled
  function automatic bit packet_kept(input bit [15:0] id);
    for (int k = packets.size() - 1; k >= 0; k--) begin
      if (packets[k].id == id) begin
        return packets[k].state == STATE_DONE;
      end
    end
    return 0;
  endfunction

  function automatic bit packet_dropped(input bit [15:0] id);
    for (int k = packets.size() - 1; k >= 0; k--) begin
      if (packets[k].id == id) begin
        return packets[k].state == STATE_DROPPED;
      end
    end
    return 0;
  endfunction

  // a member entry is free when no group in the table reads it
  function automatic bit member_free(input int member);
    foreach (groups[key]) begin
      if (member >= groups[key].base && member < groups[key].base + groups[key].count) begin
        return 0;
      end
    end
    return 1;
  endfunction

endmodule
