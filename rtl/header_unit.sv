module header_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic         in_user,

  input  logic [6:0]   segments_available,
  input  logic [5:0]   first_free_segment,
  input  logic         credit_available,
  input  logic         slot_free,
  input  logic [1:0]   slot_index,
  output logic         admit_data,
  output logic         take_credit,
  output logic [4:0]   admit_need,
  output logic [1:0]   packet_slot,

  output logic         capture_header_valid,
  output logic [159:0] capture_header,
  output logic         qkey_valid,
  output logic [31:0]  qkey,
  output logic         source_qp_valid,
  output logic [23:0]  source_qp,
  output logic         immediate_valid,
  output logic [31:0]  immediate,
  output logic         final_valid,
  output logic         final_good,
  output logic [12:0]  final_length,
  output logic         final_immediate,
  output logic         final_solicited,
  output logic         lookup_request_valid,
  output logic [43:0]  lookup_request_key,

  output logic         row_emit,
  output logic [2:0]   row_shift,
  output logic         data_row_valid,
  output logic [7:0]   data_row_index,
  output logic [5:0]   data_first_segment,
  output logic         data_end_valid,
  output logic [1:0]   data_end_flags,
  output logic [4:0]   data_end_need,
  output logic [1:0]   data_end_slot,

  input  logic [4:0]   command_room,
  output logic         command_reserve_valid,
  output logic [4:0]   command_reserve_count,
  output logic [1:0]   command_valid,
  output logic         config_end_valid,
  output logic [1:0]   config_end_status,
  output logic         config_end_reserved,
  output logic [4:0]   config_end_count,
  output logic [15:0]  config_end_tag,

  output logic         drop_malformed,
  output logic         drop_no_space
);

  localparam logic [15:0] PORT_DATA = 16'd4791;
  localparam logic [15:0] PORT_CONFIG = 16'd4792;
  localparam int CONFIG_QUEUE = 4;

  logic         in_packet;
  logic [1:0]   beat_count;
  logic [1:0]   beat_index;
  logic         first;
  logic [11:0]  full_beats;
  logic [11:0]  full_beats_before;
  logic [5:0]   kept_bytes;
  logic [5:0]   beat_bytes;

  logic         beat0_clock;
  logic [3:0]   ihl_q;
  logic [15:0]  total_q;
  logic [15:0]  ident_q;
  logic [27:0]  group_q;
  logic         version_ok_q;
  logic         protocol_ok_q;
  logic         multicast_q;
  logic [4:0]   need_q;
  logic [16:0]  length_base_q;
  logic         whole_q;
  logic [4:0]   command_count_q;
  logic         slot_ok_q;

  logic [3:0]   ihl_beat0;
  logic [15:0]  total_beat0;
  logic [5:0]   header_bytes_beat0;
  logic [16:0]  data_span_beat0;
  logic [16:0]  config_span_beat0;
  logic [4:0]   need_beat0;

  logic [3:0]   ihl;
  logic [5:0]   header_bytes;
  logic [15:0]  total;
  logic [27:0]  group;
  logic         version_ok;
  logic         protocol_ok;
  logic         multicast;
  logic         data_length_ok;
  logic [4:0]   need;
  logic         whole;
  logic [4:0]   command_count;
  logic         slot_ok;

  logic [255:0] rotate4;
  logic [255:0] rotate2;
  logic [255:0] rotated;
  logic [31:0]  word [8];
  logic         opcode_here;
  logic         qp_here;
  logic         qkey_here;
  logic         source_qp_here;
  logic         immediate_here;
  logic [15:0]  destination_port;
  logic [7:0]   opcode_field;
  logic [2:0]   bth_flags_field;
  logic [15:0]  pkey_field;
  logic [23:0]  destination_qp_field;

  logic         pending;
  logic         beat0;
  logic         before_admission;
  logic         field_beat;
  logic [15:0]  length_low_ok;
  logic [15:0]  length_high_ok;
  logic [15:0]  need_carry_option;
  logic [4:0]   need_high;
  logic         need_carry;
  logic         room_segments;
  logic [7:0]   config_limit_q;
  logic [5:0]   end_kept_q;
  logic [11:0]  end_beats_q;
  logic [12:0]  end_received_high;
  logic [16:0]  length_option [8];
  logic         length_ok_option [8];
  logic [7:0]   limit_option [8];
  logic [2:0]   length_select;
  logic [4:0]   room_left;
  logic         reserve_q;
  logic [4:0]   reserve_count_q;
  logic         is_data;
  logic         is_config;
  logic [1:0]   slot_q;
  logic [5:0]   first_segment_q;
  logic         admission_beat;
  logic         admission_now;
  logic         port_data;
  logic         port_config;
  logic         port_received;
  logic         malformed_now;
  logic         room_now;
  logic         admit_config;
  logic         data_now;
  logic         runt_before_admission;

  logic         lookup_sent;
  logic         header_done;
  logic         header_good;
  logic         late_bad;
  logic         final_sent;
  logic         immediate_q;
  logic [1:0]   pad_q;
  logic         solicited_q;
  logic [7:0]   row_limit_q;
  logic         immediate_now;
  logic [1:0]   pad_now;
  logic         solicited_now;
  logic         opcode_bad_now;
  logic         qp_bad_now;
  logic         late_bad_now;
  logic [12:0]  length_now;
  logic         length_ok_now;
  logic         done_now;

  logic         reserved;
  logic [1:0]   config_status;
  logic         config_reserve_now;

  logic [4:0]   strip_words;
  logic [4:0]   strip_words_now;
  logic [1:0]   strip_beat;
  logic [7:0]   row_count;
  logic [7:0]   row_limit;
  logic         rows_enabled;
  logic         flush;
  logic         flush_row;
  logic         end_packet_error;
  logic         end_length_error;
  logic         emit_normal;
  logic         emit_flush;
  logic [7:0]   row_count_next;
  logic [1:0]   row_commands;

  logic         end_config;
  logic [8:0]   commands_emitted;
  logic [4:0]   pad_commands;
  logic [1:0]   end_status;
  logic         push_valid;
  logic [1:0]   push_status;
  logic         push_reserved;
  logic [4:0]   push_count;
  logic [15:0]  push_tag;
  logic [4:0]   push_pad;
  logic [1:0]   queue_status [CONFIG_QUEUE];
  logic         queue_reserved [CONFIG_QUEUE];
  logic [4:0]   queue_count [CONFIG_QUEUE];
  logic [15:0]  queue_tag [CONFIG_QUEUE];
  logic [4:0]   queue_pad [CONFIG_QUEUE];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_used;
  logic         padding_busy;
  logic         queue_pop;
  logic [1:0]   command_pad_valid;
  logic [1:0]   command_row_valid;

  // beat position and byte count
  assign first = in_valid & ~in_packet;
  assign beat_index = in_packet ? beat_count : 2'd0;

  // The keep bits of a beat are contiguous from bit 0, so their count is decoded like a thermometer code: bit b
  // of the count is set when the count lies in the upper half of a block of 2^(b+1), which two keep bits show.
  always_comb begin
    kept_bytes = '0;
    for (int count_bit = 0; count_bit < 6; count_bit++) begin
      for (int position = 0; position < 32; position++) begin
        if ((position % (2 << count_bit)) == ((1 << count_bit) - 1)) begin
          if (position + (1 << count_bit) < 32) begin
            kept_bytes[count_bit] = kept_bytes[count_bit] | (in_keep[position] & ~in_keep[position + (1 << count_bit)]);
          end else begin
            kept_bytes[count_bit] = kept_bytes[count_bit] | in_keep[position];
          end
        end
      end
    end
  end

  assign beat_bytes = in_last ? kept_bytes : 6'd32;

  // keep is contiguous from bit 0, so a byte of this beat was received when its keep bit is set
  function automatic logic kept(input logic last, input logic [31:0] keep, input logic [4:0] position);
    kept = ~last | keep[position];
  endfunction

  // every beat but the last is full, so the byte count is the full beats before the last one and its keep bits
  assign full_beats_before = in_packet ? full_beats : 12'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beat_count <= '0;
      full_beats <= '0;
    end else if (in_valid) begin
      in_packet <= ~in_last;
      beat_count <= (beat_index == 2'd3) ? 2'd3 : beat_index + 2'd1;
      full_beats <= (full_beats_before == 12'hFFF) ? full_beats_before : full_beats_before + 12'd1;
    end
  end

  // fields of beat 0
  assign ihl_beat0 = in_data[3:0];
  assign total_beat0 = {in_data[23:16], in_data[31:24]};
  assign header_bytes_beat0 = {ihl_beat0, 2'b00};
  assign data_span_beat0 = {1'b0, total_beat0} - {11'd0, header_bytes_beat0} - 17'd28;
  assign config_span_beat0 = {1'b0, total_beat0} - {11'd0, header_bytes_beat0} - 17'd8;
  assign need_beat0 = 5'((data_span_beat0[12:0] + 13'd255) >> 8);

  clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (first),
    .scan_enable (scan_enable),
    .gated_clk   (beat0_clock)
  );

  always_ff @(posedge beat0_clock) begin
    ihl_q <= ihl_beat0;
    total_q <= total_beat0;
    ident_q <= {in_data[39:32], in_data[47:40]};
    group_q <= {in_data[131:128], in_data[143:136], in_data[151:144], in_data[159:152]};
    version_ok_q <= (in_data[7:4] == 4'd4) & (ihl_beat0 >= 4'd5);
    protocol_ok_q <= in_data[79:72] == 8'd17;
    multicast_q <= in_data[135:132] == 4'hE;
    need_q <= need_beat0;
    length_base_q <= data_span_beat0 - 17'd4;
    whole_q <= ~config_span_beat0[16] & (config_span_beat0[3:0] == 4'd0) & (config_span_beat0 <= 17'd256);
    command_count_q <= config_span_beat0[8:4];
    config_limit_q <= {3'd0, (config_span_beat0[8:4] + 5'd1) >> 1};
    slot_ok_q <= slot_free;
  end

  // fields are selected by the registered packet state, so that the valid beat only qualifies their use
  assign beat0 = ~in_packet;
  assign ihl = beat0 ? ihl_beat0 : ihl_q;
  assign header_bytes = {ihl, 2'b00};
  assign total = beat0 ? total_beat0 : total_q;
  assign group = beat0 ? {in_data[131:128], in_data[143:136], in_data[151:144], in_data[159:152]} : group_q;
  assign version_ok = beat0 ? (in_data[7:4] == 4'd4) & (ihl_beat0 >= 4'd5) : version_ok_q;
  assign protocol_ok = beat0 ? in_data[79:72] == 8'd17 : protocol_ok_q;
  assign multicast = beat0 ? in_data[135:132] == 4'hE : multicast_q;
  // The length check and the segment need at admission compare the total length with constants for each
  // IHL, which is shorter than subtracting the header first. The need is the total length's bits 12 to 8,
  // plus one when its low byte reaches 29 + H; a length outside the limits is malformed before it matters.
  for (genvar value = 0; value < 16; value++) begin : g_ihl
    assign length_low_ok[value] = total >= 16'(4 * value + 32);
    assign length_high_ok[value] = total <= 16'(4 * value + 4135);
    assign need_carry_option[value] = total[7:0] >= 8'(4 * value + 29);
  end

  assign data_length_ok = length_low_ok[ihl] & length_high_ok[ihl];
  assign need_high = total[12:8];
  assign need_carry = need_carry_option[ihl];
  assign room_segments = need_carry ? {2'b00, need_high} < segments_available : {2'b00, need_high} <= segments_available;
  assign need = beat0 ? need_beat0 : need_q;
  assign whole = beat0 ? ~config_span_beat0[16] & (config_span_beat0[3:0] == 4'd0) & (config_span_beat0 <= 17'd256) :
                         whole_q;
  assign command_count = beat0 ? config_span_beat0[8:4] : command_count_q;
  assign slot_ok = beat0 ? slot_free : slot_ok_q;

  // header words after the IPv4 header: word c is bytes H+4c to H+4c+3, in beat (IHL+c)/8 at word (IHL+c)%8
  for (genvar index = 0; index < 8; index++) begin : g_rotate
    assign rotate4[32*index +: 32] = ihl[2] ? in_data[32*((index+4)%8) +: 32] : in_data[32*index +: 32];
  end

  for (genvar index = 0; index < 8; index++) begin : g_rotate2
    assign rotate2[32*index +: 32] = ihl[1] ? rotate4[32*((index+2)%8) +: 32] : rotate4[32*index +: 32];
  end

  for (genvar index = 0; index < 8; index++) begin : g_rotate1
    assign rotated[32*index +: 32] = ihl[0] ? rotate2[32*((index+1)%8) +: 32] : rotate2[32*index +: 32];
    assign word[index] = rotated[32*index +: 32];
  end

  assign opcode_here = in_valid & (beat_index == 2'(({1'b0, ihl} + 5'd2) >> 3));
  assign qp_here = in_valid & (beat_index == 2'(({1'b0, ihl} + 5'd3) >> 3));
  assign qkey_here = in_valid & (beat_index == 2'(({1'b0, ihl} + 5'd5) >> 3));
  assign source_qp_here = in_valid & (beat_index == 2'(({1'b0, ihl} + 5'd6) >> 3));
  assign immediate_here = in_valid & (beat_index == 2'(({1'b0, ihl} + 5'd7) >> 3));

  assign destination_port = {word[0][23:16], word[0][31:24]};
  assign opcode_field = word[2][7:0];
  assign bth_flags_field = {word[2][15], word[2][13:12]};
  assign pkey_field = {word[2][23:16], word[2][31:24]};
  assign destination_qp_field = {word[3][15:8], word[3][23:16], word[3][31:24]};

  // admission at the beat that holds the UDP destination port
  assign admission_beat = ihl >= 4'd8;
  assign admission_now = (first | pending) & in_valid & (beat_index == {1'b0, admission_beat});
  assign port_data = destination_port == PORT_DATA;
  assign port_config = destination_port == PORT_CONFIG;
  assign port_received = kept(in_last, in_keep, 5'(header_bytes + 6'd3));
  assign malformed_now = ~version_ok | ~protocol_ok | ~port_received | ~(port_data | port_config) |
                         (port_data & (~multicast | ~data_length_ok));
  assign room_now = credit_available & (port_config | (slot_ok & room_segments));
  assign admit_data = admission_now & ~malformed_now & room_now & port_data;
  assign admit_config = admission_now & ~malformed_now & room_now & port_config;
  assign take_credit = admit_data | admit_config;
  assign admit_need = need;
  assign runt_before_admission = first & in_last & admission_beat;
  assign drop_malformed = (admission_now & malformed_now) | runt_before_admission;
  assign drop_no_space = admission_now & ~malformed_now & ~room_now;
  assign data_now = admit_data | (~first & is_data);
  assign before_admission = beat0 | pending;
  assign field_beat = before_admission ? slot_free : is_data;
  assign packet_slot = before_admission ? slot_index : slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      is_data <= 1'b0;
      is_config <= 1'b0;
    end else if (in_valid) begin
      if (first) begin
        pending <= ~admission_now & ~in_last;
      end else if (admission_now) begin
        pending <= 1'b0;
      end
      if (first) begin
        is_data <= admit_data;
        is_config <= admit_config;
      end else if (admission_now) begin
        is_data <= admit_data;
        is_config <= admit_config;
      end
    end
  end

  // loaded in every cycle before admission, so that the admission itself reaches only state flops
  always_ff @(posedge clk) begin
    if (before_admission) begin
      slot_q <= slot_index;
      first_segment_q <= first_free_segment;
    end
  end

  // slot fields
  assign capture_header_valid = first;
  assign capture_header = in_data[159:0];
  assign qkey_valid = field_beat & qkey_here;
  assign qkey = {word[5][7:0], word[5][15:8], word[5][23:16], word[5][31:24]};
  assign source_qp_valid = field_beat & source_qp_here;
  assign source_qp = {word[6][15:8], word[6][23:16], word[6][31:24]};
  assign immediate_valid = field_beat & immediate_here;
  assign immediate = {word[7][7:0], word[7][15:8], word[7][23:16], word[7][31:24]};

  // lookup once the key is complete
  assign lookup_request_valid = data_now & ~(~first & lookup_sent) & opcode_here &
                                kept(in_last, in_keep, 5'(header_bytes + 6'd11));
  assign lookup_request_key = {group, pkey_field};

  // late checks and the payload length
  assign immediate_now = opcode_here ? opcode_field == 8'h65 : immediate_q;
  assign pad_now = opcode_here ? bth_flags_field[1:0] : pad_q;
  assign solicited_now = opcode_here ? bth_flags_field[2] : solicited_q;
  assign opcode_bad_now = opcode_here & (opcode_field != 8'h64) & (opcode_field != 8'h65);
  assign qp_bad_now = qp_here & (destination_qp_field != 24'hFFFFFF);
  assign late_bad_now = (~first & late_bad) | opcode_bad_now | qp_bad_now;
  // the payload length for each of the eight immediate and pad values, taken from registers a beat early
  for (genvar option = 0; option < 8; option++) begin : g_length
    assign length_option[option] = length_base_q - 17'(option);
    assign length_ok_option[option] = ~length_option[option][16] & (length_option[option] <= 17'd4096);
    assign limit_option[option] = 8'((length_option[option][12:0] + 13'd31) >> 5);
  end

  assign length_select = {immediate_now, pad_now};
  assign length_now = length_option[length_select][12:0];
  assign length_ok_now = length_ok_option[length_select];
  assign done_now = field_beat & ~(~first & header_done) &
                    (immediate_now ? immediate_here & kept(in_last, in_keep, 5'(header_bytes + 6'd31)) :
                                     source_qp_here & kept(in_last, in_keep, 5'(header_bytes + 6'd27)));
  assign final_valid = field_beat & ~(~first & final_sent) & in_valid & (done_now | in_last);
  assign final_good = done_now & ~late_bad_now & length_ok_now;
  assign final_length = length_now[12:0];
  assign final_immediate = immediate_now;
  assign final_solicited = solicited_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sent <= 1'b0;
      header_done <= 1'b0;
      header_good <= 1'b0;
      late_bad <= 1'b0;
      final_sent <= 1'b0;
    end else if (in_valid) begin
      lookup_sent <= ~first & lookup_sent | lookup_request_valid;
      header_done <= ~first & header_done | done_now;
      header_good <= ~first & header_good | final_good;
      late_bad <= late_bad_now;
      final_sent <= ~first & final_sent | final_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & opcode_here) begin
      immediate_q <= immediate_now;
      pad_q <= pad_now;
      solicited_q <= solicited_now;
    end
    if (done_now) begin
      row_limit_q <= limit_option[length_select];
    end
  end

  // Configuration packets reserve their commands at admission. One that arrives while a short packet's missing
  // commands are still being padded is refused as if the queue were full, since its commands would meet the
  // padding on command_valid.
  // The reservation leaves registered, a cycle after the admission beat, so the room that the group table
  // reports does not yet include it and it is taken off here for an admission in the next cycle.
  assign room_left = command_room - (reserve_q ? reserve_count_q : 5'd0);
  assign config_reserve_now = admit_config & whole & (command_count <= room_left) & ~padding_busy;
  assign command_reserve_valid = reserve_q;
  assign command_reserve_count = reserve_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_q <= 1'b0;
    end else begin
      reserve_q <= config_reserve_now;
    end
  end

  always_ff @(posedge clk) begin
    reserve_count_q <= command_count;
  end

  always_ff @(posedge clk) begin
    if (admit_config) begin
      reserved <= config_reserve_now;
      config_status <= ~whole ? 2'd2 : config_reserve_now ? 2'd0 : 2'd3;
    end
  end

  // rows: payload byte 0, or command byte 0, lands on row byte 0
  assign strip_words = is_config ? {1'b0, ihl_q} + 5'd2 : {1'b0, ihl_q} + 5'd7 + {4'd0, immediate_q};
  assign strip_beat = strip_words[4:3];
  assign row_shift = strip_words[2:0];
  assign row_limit = is_config ? config_limit_q : row_limit_q;
  assign rows_enabled = (is_data & header_done & header_good) | (is_config & reserved);
  assign emit_normal = rows_enabled & in_valid & ~first & (beat_index > strip_beat) & (row_count != row_limit);
  assign emit_flush = rows_enabled & flush & flush_row & (row_count != row_limit);
  assign row_emit = emit_normal | emit_flush;
  assign row_count_next = row_count + 8'd1;
  assign data_row_valid = row_emit & is_data;
  assign data_row_index = row_count;
  assign data_first_segment = first_segment_q;
  assign row_commands[0] = {row_count, 1'b0} < {4'd0, command_count_q};
  assign row_commands[1] = {row_count, 1'b1} < {4'd0, command_count_q};

  // the last row leaves in the cycle after the last beat, from the previous-beat register alone
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
      row_count <= '0;
      command_row_valid <= '0;
    end else begin
      flush <= in_valid & in_last;
      if (first) begin
        row_count <= '0;
      end else if (row_emit) begin
        row_count <= row_count_next;
      end
      command_row_valid <= (row_emit & is_config) ? row_commands : 2'b00;
    end
  end

  // A packet that ends in its admission beat is classed by its port, since is_config loads only at that beat's end.
  assign strip_words_now = (before_admission ? port_config : is_config) ? {1'b0, ihl} + 5'd2 :
                           {1'b0, ihl} + 5'd7 + {4'd0, immediate_now};

  always_ff @(posedge clk) begin
    if (in_valid & in_last) begin
      flush_row <= (beat_bytes > {1'b0, strip_words_now[2:0], 2'b00}) & (beat_index >= strip_words_now[4:3]);
      end_packet_error <= in_user;
      end_kept_q <= kept_bytes;
      end_beats_q <= full_beats_before;
    end
  end

  // the byte count is compared with the total length in the cycle after the last beat, where it is used
  assign end_received_high = {1'b0, end_beats_q} + {12'd0, end_kept_q[5]};
  assign end_length_error = end_received_high[12] | (end_beats_q == 12'hFFF) |
                            ({end_received_high[11:0], end_kept_q[4:0]} != {1'b0, total_q});

  assign data_end_valid = flush & is_data;
  assign data_end_flags = {end_length_error, end_packet_error};
  assign data_end_need = need_q;
  assign data_end_slot = slot_q;

  // end of a configuration packet: pad a short packet's commands so that exactly N follow the reservation
  assign end_config = flush & is_config;
  assign commands_emitted = {row_count + {7'd0, emit_flush}, 1'b0};
  assign pad_commands = (~reserved | (commands_emitted >= {4'd0, command_count_q})) ? 5'd0 :
                        command_count_q - commands_emitted[4:0];
  assign end_status = (config_status != 2'd0) ? config_status :
                      (end_packet_error | end_length_error) ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= end_config;
    end
  end

  always_ff @(posedge clk) begin
    if (end_config) begin
      push_status <= end_status;
      push_reserved <= reserved;
      push_count <= command_count_q;
      push_tag <= ident_q;
      push_pad <= pad_commands;
    end
  end

  always_comb begin
    padding_busy = (push_valid & (push_pad != 5'd0)) | (end_config & (pad_commands != 5'd0));
    for (int entry = 0; entry < CONFIG_QUEUE; entry++) begin
      if ((3'(entry) < queue_used) && (queue_pad[2'(queue_head + 2'(entry))] != 5'd0)) begin
        padding_busy = 1'b1;
      end
    end
  end

  assign command_pad_valid = (queue_used == 3'd0) ? 2'b00 :
                             (queue_pad[queue_head] == 5'd0) ? 2'b00 :
                             (queue_pad[queue_head] == 5'd1) ? 2'b01 : 2'b11;
  assign queue_pop = (queue_used != 3'd0) & (queue_pad[queue_head] == 5'd0);
  assign command_valid = command_row_valid | command_pad_valid;
  assign config_end_valid = queue_pop;
  assign config_end_status = queue_status[queue_head];
  assign config_end_reserved = queue_reserved[queue_head];
  assign config_end_count = queue_count[queue_head];
  assign config_end_tag = queue_tag[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (push_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_used <= queue_used + {2'd0, push_valid} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CONFIG_QUEUE; entry++) begin
      if (push_valid && (queue_tail == 2'(entry))) begin
        queue_status[entry] <= push_status;
        queue_reserved[entry] <= push_reserved;
        queue_count[entry] <= push_count;
        queue_tag[entry] <= push_tag;
        queue_pad[entry] <= push_pad;
      end else if ((queue_used != 3'd0) && (queue_head == 2'(entry)) && (queue_pad[entry] != 5'd0)) begin
        queue_pad[entry] <= (queue_pad[entry] == 5'd1) ? 5'd0 : queue_pad[entry] - 5'd2;
      end
    end
  end

endmodule
