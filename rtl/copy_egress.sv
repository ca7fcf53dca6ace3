module copy_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  orthez_mcd_pkg::copy_descriptor_t descriptor,
  input  logic [255:0] counter_values,

  output logic [2:0][5:0] walk_segment,
  input  logic [2:0]   walk_written,
  input  logic [2:0]   walk_last,
  input  logic [2:0][3:0] walk_rows,
  input  logic [2:0][5:0] walk_link,
  output logic [5:0]   next_segment,
  input  logic         next_written,
  input  logic         next_last,
  input  logic [3:0]   next_rows,
  output logic [5:0]   final_segment,
  input  logic         final_ended,
  input  logic [1:0]   final_flags,
  output logic         release_walk_valid,
  output logic [5:0]   release_walk_segment,
  output logic         release_final_valid,
  output logic [5:0]   release_final_segment,

  output logic         read_valid,
  output logic [8:0]   read_row,
  input  logic         read_grant,
  input  logic [255:0] read_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  output logic [127:0] beat_user,
  output logic         copy_sent
);

  import orthez_mcd_pkg::*;

  // Four rows may be requested ahead of the beat that uses them: two cover the request and read stages, and
  // two more absorb the one-cycle waits where a read meets an ingress write, since both an ingress gap and a
  // copy boundary can shift the read onto the bank being written.
  localparam int ROWS_AHEAD = 4;

  copy_descriptor_t entry [2];
  logic [7:0]   entry_rows [2];
  logic [7:0]   entry_last_beat [2];
  logic [31:0]  entry_keep [2];
  logic [7:0]   push_rows;
  logic [7:0]   push_last_beat;
  logic [5:0]   push_last_bytes;
  logic [31:0]  push_keep;
  logic         entry_read [2];
  logic         entry_unread [2];
  logic [5:0]   entry_final [2];
  logic [1:0]   used;
  logic         push;
  logic         pop;
  logic         mark_read;
  logic         read_marked [2];
  logic [5:0]   final_written [2];
  logic         load_head;
  logic         load_second;

  logic         reader_has;
  logic         reader_index;
  logic         reader_busy;
  logic [5:0]   reader_segment;
  logic [7:0]   reader_row;
  logic [3:0]   reader_row_in_segment;
  descriptor_kind_t reader_kind;
  logic [1:0]   walk_choice;
  logic         segment_written;
  logic         segment_last;
  logic [3:0]   segment_rows;
  logic [5:0]   segment_link;
  logic [7:0]   reader_rows;
  logic         reader_start;
  logic [5:0]   current_segment;
  logic [7:0]   current_row;
  logic [3:0]   current_row_in_segment;
  logic         reader_active;
  logic         copy_active;
  logic         void_active;
  logic         can_request;
  logic         rows_left;
  logic         rows_left_walk;
  logic         at_boundary;
  logic         issue_here;
  logic         issue_next;
  logic         copy_done;
  logic         void_done;
  logic         reader_advance;
  logic         link_ready;
  logic         reader_issue;
  logic         reader_issue_read;
  logic         void_step;
  logic         request_valid;
  logic         request_dummy;
  logic         request_taken;
  logic         request_free;
  logic [2:0]   outstanding;
  logic         in_flight;

  logic [255:0] row_entry [ROWS_AHEAD];
  logic [1:0]   row_write;
  logic [1:0]   row_read;
  logic [2:0]   row_used;
  logic         row_available;
  logic [255:0] row_head;
  logic         row_pop;
  logic         row_capture;
  logic [63:0]  tail;
  logic         tail_clock;

  logic         bypass;
  logic         current_valid;
  copy_descriptor_t current;
  logic [7:0]   beat;
  logic         beat_zero;
  logic         beat_one;
  logic [7:0]   copy_rows;
  logic [7:0]   copy_last_beat;
  logic         current_read;
  logic         kind_copy;
  logic         kind_reply;
  logic         kind_void;
  logic         need_row;
  logic         is_last;
  logic         send;
  logic         form_ready;
  logic [255:0] form_data;
  logic [31:0]  form_keep;
  logic [127:0] form_user;
  logic [127:0] copy_user;
  logic [127:0] reply_user;
  logic [255:0] reply_data;
  logic         stage_valid;
  logic         stage_clock;
  logic [255:0] stage_data;
  logic [31:0]  stage_keep;
  logic         stage_last;
  logic [127:0] stage_user;
  logic         stage_taken;
  logic         input_copy;
  logic         input_reply;
  logic [255:0] input_data;
  logic [127:0] input_user;

  // Two descriptors: slot 0 holds the one being sent and slot 1 the next, so that the beat being formed reads
  // slot 0 straight from its register. Slot 1 moves into slot 0 when slot 0 is done.
  assign descriptor_ready = used != 2'd2;
  assign push = descriptor_valid & descriptor_ready;
  assign load_head = (push & (used == 2'd0)) | (pop & ((used == 2'd2) | push));
  assign load_second = push & (used == 2'd1) & ~pop;

  // row count, last beat and last keep of a copy are worked out as its descriptor is taken
  assign push_rows = 8'((descriptor.packet.payload_length + 13'd31) >> 5);
  assign push_last_beat = 8'((descriptor.packet.payload_length + 13'd39) >> 5);
  assign push_last_bytes = {1'b0, 5'(descriptor.packet.payload_length + 13'd39)} + 6'd1;

  always_comb begin
    push_keep = '1;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (6'(byte_index) >= push_last_bytes) begin
        push_keep[byte_index] = 1'b0;
      end
    end
  end

  logic             second_clock;
  copy_descriptor_t second_q;
  logic [7:0]       second_rows_q;
  logic [7:0]       second_last_beat_q;
  logic [31:0]      second_keep_q;
  logic             head_clock;
  copy_descriptor_t head_q;
  logic [7:0]       head_rows_q;
  logic [7:0]       head_last_beat_q;
  logic [31:0]      head_keep_q;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .scan_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_q <= descriptor;
    second_rows_q <= push_rows;
    second_last_beat_q <= push_last_beat;
    second_keep_q <= push_keep;
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .scan_enable (scan_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= (used == 2'd2) ? second_q : descriptor;
    head_rows_q <= (used == 2'd2) ? second_rows_q : push_rows;
    head_last_beat_q <= (used == 2'd2) ? second_last_beat_q : push_last_beat;
    head_keep_q <= (used == 2'd2) ? second_keep_q : push_keep;
  end

  assign entry[0] = head_q;
  assign entry[1] = second_q;
  assign entry_rows[0] = head_rows_q;
  assign entry_rows[1] = second_rows_q;
  assign entry_last_beat[0] = head_last_beat_q;
  assign entry_last_beat[1] = second_last_beat_q;
  assign entry_keep[0] = head_keep_q;
  assign entry_keep[1] = second_keep_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= used + {1'b0, push} - {1'b0, pop};
    end
  end

  // reader: walks the segments of the oldest descriptor not yet read
  assign reader_has = entry_unread[0] | entry_unread[1];
  assign reader_index = ~entry_unread[0];

  assign reader_kind = entry[reader_index].kind;
  assign reader_rows = entry_rows[reader_index];
  assign reader_start = reader_has & ~reader_busy;

  // a descriptor is started in the cycle after the previous one issued its last row, with no idle cycle
  assign current_segment = reader_start ? entry[reader_index].packet.first_segment : reader_segment;
  assign current_row = reader_start ? 8'd0 : reader_row;
  assign current_row_in_segment = reader_start ? 4'd0 : reader_row_in_segment;
  assign reader_active = reader_start ? reader_kind != DESCRIPTOR_REPLY : reader_busy;
  assign copy_active = reader_active & (reader_kind == DESCRIPTOR_COPY);
  assign void_active = reader_active & (reader_kind == DESCRIPTOR_VOID);

  // The segment state is looked up for the segment being walked and for the first segment of both descriptors,
  // each from its register, and the one that the reader uses is chosen after the lookup.
  assign walk_segment[0] = reader_segment;
  assign walk_segment[1] = entry[0].packet.first_segment;
  assign walk_segment[2] = entry[1].packet.first_segment;
  assign walk_choice = reader_start ? {reader_index, ~reader_index} : 2'd0;

  always_comb begin
    segment_written = walk_written[0];
    segment_last = walk_last[0];
    segment_rows = walk_rows[0];
    segment_link = walk_link[0];
    for (int choice = 1; choice < 3; choice++) begin
      if (walk_choice == 2'(choice)) begin
        segment_written = walk_written[choice];
        segment_last = walk_last[choice];
        segment_rows = walk_rows[choice];
        segment_link = walk_link[choice];
      end
    end
  end

  assign request_taken = request_valid & (request_dummy | read_grant);
  assign request_free = ~request_valid | request_taken;
  assign can_request = request_free & ((outstanding != 3'(ROWS_AHEAD)) | row_pop);
  assign rows_left = reader_start ? entry_rows[reader_index] != 8'd0 : rows_left_walk;
  assign at_boundary = current_row_in_segment == 4'd8;

  // At a segment boundary the next segment's row 0 is requested in the same cycle as the step to it. The link
  // and its state are taken from registers loaded in the cycle before, so that the next segment's rows are
  // looked up through one select tree only. A segment is walked for at least eight cycles before its boundary.
  assign reader_advance = copy_active & rows_left & at_boundary & link_ready;
  assign issue_here = copy_active & rows_left & can_request &
                      (at_boundary ? segment_written & segment_last :
                                     (current_row_in_segment < segment_rows) | (segment_written & segment_last));
  assign issue_next = reader_advance & can_request & ((next_rows != 4'd0) | (next_written & next_last));
  assign reader_issue = issue_here | issue_next;
  assign reader_issue_read = issue_next ? next_rows != 4'd0 : ~at_boundary & (current_row_in_segment < segment_rows);
  assign copy_done = copy_active & (~rows_left | (reader_issue & (current_row + 8'd1 == reader_rows)));
  assign void_step = void_active & segment_written;
  assign void_done = void_step & segment_last;

  // every copy and void releases each segment once, a copy its last segment with its last beat
  assign release_walk_valid = reader_advance | void_step;
  assign release_walk_segment = current_segment;

  // read marks and final segments follow their descriptor when slot 1 moves into slot 0
  assign mark_read = (reader_start & (reader_kind == DESCRIPTOR_REPLY)) | copy_done | void_done;

  for (genvar index = 0; index < 2; index++) begin : g_mark
    assign read_marked[index] = entry_read[index] | (mark_read & (reader_index == 1'(index)));
    assign final_written[index] = (copy_active & (reader_index == 1'(index))) ?
                                  (issue_next ? next_segment : current_segment) : entry_final[index];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_busy <= 1'b0;
      entry_read[0] <= 1'b0;
      entry_read[1] <= 1'b0;
    end else begin
      reader_busy <= reader_active & ~copy_done & ~void_done;
      if (pop) begin
        entry_read[0] <= (used == 2'd2) & read_marked[1];
      end else if (push & (used == 2'd0)) begin
        entry_read[0] <= 1'b0;
      end else begin
        entry_read[0] <= read_marked[0];
      end
      entry_read[1] <= load_second ? 1'b0 : read_marked[1];
    end
  end

  // a slot that holds a descriptor not yet read, so that the reader finds its next descriptor in one step
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_unread[0] <= 1'b0;
      entry_unread[1] <= 1'b0;
    end else begin
      if (pop) begin
        entry_unread[0] <= (used == 2'd2) ? ~read_marked[1] : push;
      end else if (push & (used == 2'd0)) begin
        entry_unread[0] <= 1'b1;
      end else begin
        entry_unread[0] <= entry_unread[0] & ~read_marked[0];
      end
      entry_unread[1] <= load_second | (~pop & entry_unread[1] & ~read_marked[1]);
    end
  end

  // written in every cycle of a copy's walk, so that its last write is the segment where the walk ends
  always_ff @(posedge clk) begin
    entry_final[0] <= pop ? final_written[1] : final_written[0];
    entry_final[1] <= final_written[1];
  end

  always_ff @(posedge clk) begin
    if (reader_advance | (void_step & ~segment_last)) begin
      reader_segment <= reader_advance ? next_segment : segment_link;
    end else begin
      reader_segment <= current_segment;
    end
    reader_row <= current_row + {7'd0, reader_issue};
    if (reader_advance) begin
      reader_row_in_segment <= issue_next ? 4'd1 : 4'd0;
    end else if (reader_issue & ~at_boundary) begin
      reader_row_in_segment <= current_row_in_segment + 4'd1;
    end else begin
      reader_row_in_segment <= current_row_in_segment;
    end
  end

  // whether rows are left after this cycle is compared for both outcomes of the late issue
  always_ff @(posedge clk) begin
    rows_left_walk <= reader_issue ? current_row + 8'd1 != reader_rows : current_row != reader_rows;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= segment_written & ~segment_last;
    end
  end

  always_ff @(posedge clk) begin
    next_segment <= segment_link;
  end

  // read request: a row past the end of a short packet passes as a token with no read
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      in_flight <= 1'b0;
      outstanding <= '0;
    end else begin
      if (request_free) begin
        request_valid <= reader_issue;
      end
      in_flight <= request_taken;
      // both counts are worked out from the register, so that the late issue and pop only select one
      if (reader_issue & ~row_pop) begin
        outstanding <= outstanding + 3'd1;
      end else if (~reader_issue & row_pop) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_issue) begin
      request_dummy <= ~reader_issue_read;
      read_row <= issue_next ? {next_segment, 3'd0} : {current_segment, current_row_in_segment[2:0]};
    end
  end

  assign read_valid = request_valid & ~request_dummy;

  // rows read ahead; a row is used straight from the macro when none is waiting
  assign row_available = (row_used != 3'd0) | in_flight;
  assign row_head = (row_used != 3'd0) ? row_entry[row_read] : read_data;
  assign row_capture = in_flight & ~(row_pop & (row_used == 3'd0));

  for (genvar index = 0; index < ROWS_AHEAD; index++) begin : g_row
    logic         row_clock;
    logic [255:0] row_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_capture & (row_write == 2'(index))),
      .scan_enable (scan_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_q <= read_data;
    end

    assign row_entry[index] = row_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= '0;
      row_read <= '0;
      row_used <= '0;
    end else begin
      if (row_capture) begin
        row_write <= row_write + 2'd1;
      end
      if (row_pop & (row_used != 3'd0)) begin
        row_read <= row_read + 2'd1;
      end
      row_used <= row_used + {2'd0, row_capture} - {2'd0, row_pop & (row_used != 3'd0)};
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (row_pop),
    .scan_enable (scan_enable),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail <= row_head[255:192];
  end

  // beats are formed into the stage register one cycle ahead of the register slice
  assign current_valid = used != 2'd0;
  assign current = entry[0];
  assign current_read = entry_read[0];
  assign copy_rows = entry_rows[0];
  assign copy_last_beat = entry_last_beat[0];
  assign kind_copy = current.kind == DESCRIPTOR_COPY;
  assign kind_reply = current.kind == DESCRIPTOR_REPLY;
  assign kind_void = current.kind == DESCRIPTOR_VOID;
  assign final_segment = entry_final[0];

  assign form_ready = ~stage_valid | beat_ready;
  assign need_row = kind_copy & ~beat_zero & ((beat - 8'd1) < copy_rows);
  assign is_last = kind_copy ? beat == copy_last_beat : kind_reply ? beat_one : 1'b1;
  assign send = current_valid & (kind_copy | kind_reply) & form_ready & (~need_row | row_available) &
                (~is_last | (current_read & (kind_reply | final_ended)));
  assign pop = (send & is_last) | (current_valid & kind_void & current_read);
  assign row_pop = send & need_row;
  assign release_final_valid = send & is_last & kind_copy;
  assign release_final_segment = entry_final[0];

  // Beat 0 of a descriptor that finds egress empty goes to the register slice straight from the descriptor
  // input, so that it reaches the output register at the edge after the copy queue presents it.
  assign bypass = (used == 2'd0) & ~stage_valid & descriptor_valid & (descriptor.kind != DESCRIPTOR_VOID);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
      beat_zero <= 1'b1;
      beat_one <= 1'b0;
    end else if (pop) begin
      beat <= '0;
      beat_zero <= 1'b1;
      beat_one <= 1'b0;
    end else if (send | (bypass & beat_ready)) begin
      beat <= beat + 8'd1;
      beat_zero <= 1'b0;
      beat_one <= beat_zero;
    end
  end

  assign copy_user = {1'b0, 5'd0, current.packet.solicited, current.packet.immediate_present, current.user_flags,
                      current.packet.immediate, current.packet.qkey, current.packet.source_qp, current.qp};
  assign reply_user = {1'b1, 106'd0, current.packet.ipv4_header[134:130], current.packet.ipv4_header[150:135]};
  assign reply_data = {120'd0, 6'd0, current.packet.ipv4_header[129:128], current.packet.ipv4_header[127:0]};

  always_comb begin
    form_data = {row_head[191:0], beat_one ? current.packet.ipv4_header[159:96] : tail};
    form_keep = is_last ? entry_keep[0] : '1;
    form_user = is_last ? {126'd0, final_flags} : '0;
    if (kind_reply) begin
      form_data = beat_zero ? reply_data : counter_values;
      form_keep = '1;
      form_user = beat_zero ? reply_user : '0;
    end else if (beat_zero) begin
      form_data = {current.packet.ipv4_header[95:0], 160'd0};
      form_user = copy_user;
    end
  end

  // stage register: the next beat for the register slice
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (send),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= form_data;
    stage_keep <= form_keep;
    stage_last <= is_last;
    stage_user <= form_user;
  end

  assign stage_taken = stage_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (form_ready) begin
      stage_valid <= send;
    end
  end

  // counted as the last beat is formed, so that a reply formed two cycles later already holds it
  assign copy_sent = send & is_last & kind_copy;

  // beat 0 straight from the descriptor input, a copy or a reply
  assign input_copy = descriptor.kind == DESCRIPTOR_COPY;
  assign input_reply = descriptor.kind == DESCRIPTOR_REPLY;
  assign input_data = {{96{input_copy}} & descriptor.packet.ipv4_header[95:0], 30'd0,
                       {130{input_reply}} & descriptor.packet.ipv4_header[129:0]};
  assign input_user = input_reply ?
                      {1'b1, 106'd0, descriptor.packet.ipv4_header[134:130], descriptor.packet.ipv4_header[150:135]} :
                      {1'b0, 5'd0, descriptor.packet.solicited, descriptor.packet.immediate_present,
                       descriptor.user_flags, descriptor.packet.immediate, descriptor.packet.qkey,
                       descriptor.packet.source_qp, descriptor.qp};

  assign beat_valid = stage_valid | bypass;
  assign beat_data = stage_valid ? stage_data : input_data;
  assign beat_keep = stage_valid ? stage_keep : '1;
  assign beat_last = stage_valid & stage_last;
  assign beat_user = stage_valid ? stage_user : input_user;

endmodule
