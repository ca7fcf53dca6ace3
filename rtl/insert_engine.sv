module insert_engine
  import orthez_mcd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic                 grant,
  output logic [1:0]           ram_enable,
  output logic [1:0]           ram_write,
  output logic [1:0][7:0]      ram_row,
  output logic [1:0][127:0]    ram_write_data,
  input  logic [1:0][127:0]    ram_read_data,
  output table_slot_t          hand,
  output logic                 hand_valid,
  output table_slot_t [1:0]    stash,
  output logic [1:0]           stash_valid,
  input  logic                 packet_valid,
  input  logic [15:0]          packet_tag,
  input  logic [4:0]           packet_count,
  input  logic [1:0]           packet_status,
  input  logic                 packet_reserved,
  output logic                 packet_done,
  input  logic                 command_add,
  input  logic                 command_delete,
  input  logic                 command_member,
  input  logic                 command_bad,
  input  logic                 command_invert,
  input  logic [27:0]          command_group,
  input  logic [15:0]          command_pkey,
  input  logic [10:0]          command_base,
  input  logic [6:0]           command_count,
  input  logic [10:0]          member_index,
  input  logic [7:0]           member_flags,
  input  logic [23:0]          member_qp,
  input  logic                 member_valid,
  output logic                 command_pop,
  output logic                 command_skip,
  output logic                 reply_start,
  input  logic                 reply_hold,
  output logic                 reply_valid,
  input  logic                 reply_ready,
  output reply_t               reply,
  output logic                 member_write_valid,
  input  logic                 member_write_ready,
  output logic [10:0]          member_write_index,
  output member_entry_t        member_write_entry
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_CAPTURE,
    STATE_MATCH,
    STATE_DECIDE,
    STATE_ACT,
    STATE_MEMBER_WRITE,
    STATE_REPLY
  } state_t;

  typedef enum logic [1:0] {
    OPERATION_ADD,
    OPERATION_DELETE,
    OPERATION_RETRY
  } operation_t;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_TABLE_FULL = 3'd1;
  localparam logic [2:0] STATUS_ABSENT = 3'd2;
  localparam logic [2:0] STATUS_BAD = 3'd3;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;
  localparam logic [5:0] KICK_LIMIT = 6'd32;

  state_t             state;
  operation_t         operation;
  logic               kicking;
  logic               target_way;
  logic [5:0]         moves;
  logic [15:0]        lfsr;
  logic [4:0]         command_index;
  logic [15:0][2:0]   status;
  logic               retry_armed;
  logic               retry_second;
  logic               retry_index;
  logic               retry_pick;
  logic               retry_go_on;
  logic [1:0]         capture_load;
  logic [1:0]         capture_clk;
  logic [1:0][127:0]  captured;
  table_slot_t [3:0]  slot;
  logic [3:0]         slot_match;
  logic [1:0]         stash_match;
  logic [3:0]         slot_free;
  logic [3:0]         matched;
  logic [1:0]         stash_matched;
  logic [43:0]        start_key;
  logic [1:0][7:0]    start_row;
  logic [1:0][7:0]    victim_row;
  logic [1:0][7:0]    row;
  logic [43:0]        victim_key;
  logic               kick_way;
  logic               kick_slot;
  logic [1:0]         match_index;
  logic [1:0]         free_index;
  logic               stash_match_index;
  logic               stash_free_index;
  logic               row_free;
  logic               row_free_slot;
  table_slot_t        new_slot;
  member_entry_t      new_member;
  logic               command_ready;
  logic               start_add;
  logic               start_delete;
  logic               start_member;
  logic               start_retry;
  logic               start_reply;
  logic               quick_finish;
  logic               decide;
  logic               act;
  logic               write_request;
  logic [1:0]         write_index;
  logic               write_empty;
  logic               kick;
  logic               finish;
  logic [2:0]         finish_status;
  logic [1:0]         stash_load;
  logic [1:0]         stash_release;
  logic               hand_release;
  logic               arm;
  logic [1:0]         way_write;
  logic [1:0][1:0]    slot_keep;
  logic [1:0][1:0]    slot_put;
  logic [1:0]         victim_index;
  logic               kick_decided;
  logic               finish_decided;
  logic [2:0]         status_decided;
  logic [1:0]         stash_load_decided;
  logic [1:0]         stash_release_decided;
  logic               hand_release_decided;
  logic               arm_decided;
  logic               finish_command;
  logic [2:0]         command_status;
  logic               hand_load;
  table_slot_t        hand_next;
  logic               hand_clk;
  logic [1:0]         stash_clk;
  logic [127:0]       status_bytes;

  // candidate slots of the captured rows, index {way, slot}
  assign slot = captured;

  // The engine works on registered rows in four steps: capture the rows, match the in-hand key, decide, and
  // act at an edge that no lookup uses. The decision is registered so that the macro pins are driven from
  // flops through a single select, since the compare and the choice of slot took the whole cycle before.
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign slot_match[i] = slot[i].valid && slot[i].group == hand.group && slot[i].pkey == hand.pkey;
    assign slot_free[i] = !slot[i].valid;
  end

  for (genvar j = 0; j < 2; j++) begin : g_stash_match
    assign stash_match[j] = stash_valid[j] && stash[j].group == hand.group && stash[j].pkey == hand.pkey;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MATCH) begin
      matched <= slot_match;
      stash_matched <= stash_match;
    end
  end

  assign match_index = matched[0] ? 2'd0 : matched[1] ? 2'd1 : matched[2] ? 2'd2 : 2'd3;
  assign free_index = slot_free[0] ? 2'd0 : slot_free[1] ? 2'd1 : slot_free[2] ? 2'd2 : 2'd3;
  assign stash_match_index = !stash_matched[0];
  assign stash_free_index = stash_valid[0];
  assign row_free = slot_free[{target_way, 1'b0}] || slot_free[{target_way, 1'b1}];
  assign row_free_slot = !slot_free[{target_way, 1'b0}];

  // The victim is chosen at random: the way when both rows of a new entry are full, and the slot in the row.
  assign kick_way = kicking ? target_way : lfsr[0];
  assign kick_slot = lfsr[1];

  // new slot and member entry, even parity unless the command inverts it
  always_comb begin
    new_slot.group = command_group;
    new_slot.pkey = command_pkey;
    new_slot.base = command_base;
    new_slot.count = command_count;
    new_slot.valid = 1'b1;
    new_slot.parity = 1'b0;
    new_slot.parity = ^new_slot ^ command_invert;
    new_member.qp = member_qp;
    new_member.user_flags = member_flags;
    new_member.valid = member_valid;
    new_member.parity = 1'b0;
    new_member.parity = ^new_member ^ command_invert;
  end

  // start of a command, a stash retry or a reply
  assign command_ready = state == STATE_IDLE && packet_valid && packet_status == 2'd0 && command_index != packet_count;
  assign start_add = command_ready && command_add && !command_bad;
  assign start_delete = command_ready && command_delete;
  assign start_member = command_ready && command_member;
  assign quick_finish = command_ready && !start_add && !start_delete && !start_member;
  assign start_retry = state == STATE_IDLE && !packet_valid && retry_armed
                     && (stash_valid[1] || (stash_valid[0] && !retry_second));
  assign retry_pick = retry_second || !stash_valid[0];
  assign start_reply = state == STATE_IDLE && packet_valid && (packet_status != 2'd0 || command_index == packet_count);

  // decision on the captured rows
  assign decide = state == STATE_DECIDE;

  // An arming tries each stash entry in use once, entry 0 before entry 1, so a retry of entry 0 goes on to
  // entry 1 whether it places its entry or ends in the stash again. Entry 0's retry releases it at its first
  // write, and an entry that ends in the stash again goes into the free entry 0, so entry 1 is still untried.
  assign retry_go_on = operation == OPERATION_RETRY && !retry_index && stash_valid[1];

  always_comb begin
    write_request = 1'b0;
    write_index = {kick_way, kick_slot};
    write_empty = 1'b0;
    kick = 1'b0;
    finish = 1'b0;
    finish_status = STATUS_DONE;
    stash_load = 2'b00;
    stash_release = 2'b00;
    hand_release = 1'b0;
    arm = 1'b0;
    if (!kicking && operation == OPERATION_ADD) begin
      finish = 1'b1;
      if (matched != 4'd0) begin
        write_request = 1'b1;
        write_index = match_index;
      end else if (stash_matched != 2'b00) begin
        stash_load[stash_match_index] = 1'b1;
      end else if (stash_valid == 2'b11) begin
        finish_status = STATUS_TABLE_FULL;
      end else if (slot_free != 4'd0) begin
        write_request = 1'b1;
        write_index = free_index;
      end else begin
        write_request = 1'b1;
        kick = 1'b1;
        finish = 1'b0;
      end
    end else if (!kicking && operation == OPERATION_DELETE) begin
      finish = 1'b1;
      if (matched != 4'd0) begin
        write_request = 1'b1;
        write_index = match_index;
        write_empty = 1'b1;
        arm = stash_valid != 2'b00;
      end else if (stash_matched != 2'b00) begin
        stash_release[stash_match_index] = 1'b1;
      end else begin
        finish_status = STATUS_ABSENT;
      end
    end else if (!kicking) begin
      stash_release[retry_index] = 1'b1;
      write_request = 1'b1;
      if (slot_free != 4'd0) begin
        write_index = free_index;
        finish = 1'b1;
        arm = retry_go_on;
      end else begin
        kick = 1'b1;
      end
    end else begin
      finish = 1'b1;
      hand_release = 1'b1;
      if (row_free) begin
        write_request = 1'b1;
        write_index = {target_way, row_free_slot};
        arm = retry_go_on;
      end else if (moves == KICK_LIMIT) begin
        stash_load[stash_free_index] = 1'b1;
        arm = retry_go_on;
      end else begin
        write_request = 1'b1;
        kick = 1'b1;
        finish = 1'b0;
        hand_release = 1'b0;
      end
    end
  end

  // The row of a kick's victim in the other way is read at the edge that writes the in-hand entry over it.
  assign victim_key = {slot[{kick_way, kick_slot}].group, slot[{kick_way, kick_slot}].pkey};

  table_hash u_victim_hash (
    .key  (victim_key),
    .row0 (victim_row[0]),
    .row1 (victim_row[1])
  );

  // Each slot of the written row either keeps its captured value or takes the in-hand entry, and a delete
  // clears the slot by taking neither. Both selects are low from reset until the first decision, so the
  // write data is zero while the table clear owns the macros.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_keep <= '0;
      slot_put <= '0;
    end else if (decide) begin
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < 2; s++) begin
          slot_keep[w][s] <= write_request && write_index[1] == 1'(w) && write_index[0] != 1'(s);
          slot_put[w][s] <= write_request && write_index == 2'(2 * w + s) && !write_empty;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      for (int w = 0; w < 2; w++) begin
        way_write[w] <= write_request && write_index[1] == 1'(w);
      end
      victim_index <= write_index;
      kick_decided <= kick;
      finish_decided <= finish;
      status_decided <= finish_status;
      stash_load_decided <= stash_load;
      stash_release_decided <= stash_release;
      hand_release_decided <= hand_release;
      arm_decided <= arm;
    end
  end

  // Engine rows: both rows of the in-hand key while idle, then at a kick the victim's row in the other way.
  // The way that is written keeps the row that it read.
  assign start_key = start_retry ? {stash[retry_pick].group, stash[retry_pick].pkey} : {command_group, command_pkey};

  table_hash u_start_hash (
    .key  (start_key),
    .row0 (start_row[0]),
    .row1 (start_row[1])
  );

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (state == STATE_IDLE) begin
        row[w] <= start_row[w];
      end else if (decide && kick && write_index[1] != 1'(w)) begin
        row[w] <= victim_row[w];
      end
    end
  end

  // macro access, reads of both rows, then one write with the read of a victim's row
  assign act = grant && state == STATE_ACT;

  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar s = 0; s < 2; s++) begin : g_slot_data
      assign ram_write_data[w][64*s +: 64] = ({64{slot_keep[w][s]}} & captured[w][64*s +: 64])
                                           | ({64{slot_put[w][s]}} & hand);
    end

    assign ram_enable[w] = grant && (state == STATE_READ || (state == STATE_ACT && (way_write[w] || kick_decided)));
    assign ram_write[w] = act && way_write[w];
    assign ram_row[w] = row[w];
  end

  // captured rows, loaded in the cycle after the engine reads them
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_load <= 2'b00;
    end else begin
      capture_load <= ram_enable & ~ram_write;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_capture
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_load[w]),
      .scan_enable (scan_enable),
      .gated_clk   (capture_clk[w])
    );

    logic [127:0] data;

    always_ff @(posedge capture_clk[w]) begin
      data <= ram_read_data[w];
    end

    assign captured[w] = data;
  end

  // In-hand register. While hand_valid is low it holds the entry of the command or retry that is starting,
  // or the index and entry of a member write, and lookups ignore it.
  assign hand_load = start_add || start_delete || start_member || start_retry || (act && kick_decided);

  always_comb begin
    if (state != STATE_IDLE) begin
      hand_next = slot[victim_index];
    end else if (start_member) begin
      hand_next = table_slot_t'({19'd0, member_index, new_member});
    end else if (start_retry) begin
      hand_next = stash[retry_pick];
    end else begin
      hand_next = new_slot;
    end
  end

  clock_gate u_hand_gate (
    .clk         (clk),
    .enable      (hand_load),
    .scan_enable (scan_enable),
    .gated_clk   (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    hand <= hand_next;
  end

  // valid bits stay outside the clock gates, so that a reset always clears them
  always_ff @(posedge clk) begin
    if (reset) begin
      hand_valid <= 1'b0;
      stash_valid <= 2'b00;
    end else if (act) begin
      hand_valid <= kick_decided || (hand_valid && !hand_release_decided);
      stash_valid <= (stash_valid & ~stash_release_decided) | stash_load_decided;
    end
  end

  // stash entries, each loaded from the in-hand register
  for (genvar j = 0; j < 2; j++) begin : g_stash
    clock_gate u_gate (
      .clk         (clk),
      .enable      (act && stash_load_decided[j]),
      .scan_enable (scan_enable),
      .gated_clk   (stash_clk[j])
    );

    table_slot_t entry;

    always_ff @(posedge stash_clk[j]) begin
      entry <= hand;
    end

    assign stash[j] = entry;
  end

  // sequence
  assign finish_command = (act && finish_decided && operation != OPERATION_RETRY)
                        || quick_finish
                        || (state == STATE_MEMBER_WRITE && member_write_ready);
  assign command_status = quick_finish ? (command_bad ? STATUS_BAD : STATUS_DONE)
                        : state == STATE_MEMBER_WRITE ? STATUS_DONE
                        : status_decided;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      operation <= OPERATION_ADD;
      kicking <= 1'b0;
      target_way <= 1'b0;
      moves <= 6'd0;
      retry_armed <= 1'b0;
      retry_second <= 1'b0;
      retry_index <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_add || start_delete || start_retry) begin
            state <= STATE_READ;
          end else if (start_member) begin
            state <= STATE_MEMBER_WRITE;
          end else if (start_reply) begin
            state <= STATE_REPLY;
          end
        end
        STATE_READ: begin
          if (grant) begin
            state <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          state <= kicking ? STATE_DECIDE : STATE_MATCH;
        end
        STATE_MATCH: begin
          state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          state <= STATE_ACT;
        end
        STATE_ACT: begin
          if (act && kick_decided) begin
            state <= STATE_CAPTURE;
          end else if (act) begin
            state <= STATE_IDLE;
          end
        end
        STATE_MEMBER_WRITE: begin
          if (member_write_ready) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (packet_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (start_add) begin
        operation <= OPERATION_ADD;
      end else if (start_delete) begin
        operation <= OPERATION_DELETE;
      end else if (start_retry) begin
        operation <= OPERATION_RETRY;
      end

      if (start_retry) begin
        retry_index <= retry_pick;
      end

      if (act && kick_decided) begin
        kicking <= 1'b1;
        target_way <= !victim_index[1];
        moves <= kicking ? moves + 6'd1 : 6'd1;
      end else if (act) begin
        kicking <= 1'b0;
      end

      // a delete starts an arming at entry 0, and a retry goes on to entry 1
      if (act && arm_decided) begin
        retry_armed <= 1'b1;
        retry_second <= operation == OPERATION_RETRY;
      end else if (start_retry) begin
        retry_armed <= 1'b0;
      end
    end
  end

  // free-running lfsr, x^16 + x^14 + x^13 + x^11 + 1
  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr <= 16'h0001;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // command status, cleared when the reply is taken
  always_ff @(posedge clk) begin
    if (reset || packet_done) begin
      status <= '0;
      command_index <= 5'd0;
    end else if (start_reply && packet_status != 2'd0) begin
      for (int i = 0; i < 16; i++) begin
        status[i] <= 5'(i) < packet_count ? STATUS_REFUSED : STATUS_DONE;
      end
    end else if (finish_command) begin
      status[command_index[3:0]] <= command_status;
      command_index <= command_index + 5'd1;
    end
  end

  assign command_pop = finish_command;
  assign command_skip = start_reply && packet_status != 2'd0 && packet_reserved;

  // The reply rises at the earliest in the cycle after the packet's last table write, so every lookup that
  // read the table before that write has its result registered before the reply can be taken. The packet
  // context then holds it until every data packet admitted before the reply started has its record in the
  // packet queue or is dropped, since a record waits for its header checks as well as its lookup result.
  assign reply_start = start_reply;
  assign reply_valid = state == STATE_REPLY && !reply_hold;
  assign packet_done = reply_valid && reply_ready;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      status_bytes[8*i +: 8] = {5'd0, status[i]};
    end
  end

  assign reply.tag = packet_tag;
  assign reply.count = packet_count;
  assign reply.packet_status = packet_status;
  assign reply.status = status_bytes;

  // member write, index and entry carried in the in-hand register
  assign member_write_valid = state == STATE_MEMBER_WRITE;
  assign member_write_index = hand[44:34];
  assign member_write_entry = hand[33:0];

endmodule
