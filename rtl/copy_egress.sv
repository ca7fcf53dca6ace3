module copy_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  orthez_mcd_pkg::copy_descriptor_t descriptor,
  input  logic [255:0] counter_values,

  output logic [5:0]   walk_segment,
  input  logic         walk_written,
  input  logic         walk_last,
  input  logic [3:0]   walk_rows,
  input  logic [5:0]   walk_link,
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
  logic [5:0]   entry_final [2];
  logic         head;
  logic [1:0]   used;
  logic         push;
  logic         push_index;
  logic         pop;

  logic         reader_has;
  logic         reader_index;
  logic         reader_busy;
  logic [5:0]   reader_segment;
  logic [7:0]   reader_row;
  logic [3:0]   reader_row_in_segment;
  descriptor_kind_t reader_kind;
  logic [5:0]   reader_first_segment;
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
  logic [7:0]   beat_index;
  logic [7:0]   copy_rows;
  logic [7:0]   copy_last_beat;
  logic         current_read;
  logic         kind_copy;
  logic         kind_reply;
  logic         kind_void;
  logic         need_row;
  logic         is_last;
  logic         send;
  logic [127:0] copy_user;
  logic [127:0] reply_user;
  logic [255:0] reply_data;

  // two descriptors: the one being sent and the one whose rows are being read ahead
  assign descriptor_ready = used != 2'd2;
  assign push = descriptor_valid & descriptor_ready;
  assign push_index = head ^ (used == 2'd1);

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

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic             entry_clock;
    copy_descriptor_t entry_q;
    logic [7:0]       rows_q;
    logic [7:0]       last_beat_q;
    logic [31:0]      keep_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (push_index == 1'(index))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= descriptor;
      rows_q <= push_rows;
      last_beat_q <= push_last_beat;
      keep_q <= push_keep;
    end

    assign entry[index] = entry_q;
    assign entry_rows[index] = rows_q;
    assign entry_last_beat[index] = last_beat_q;
    assign entry_keep[index] = keep_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      used <= '0;
    end else begin
      head <= head ^ pop;
      used <= used + {1'b0, push} - {1'b0, pop};
    end
  end

  // reader: walks the segments of the oldest descriptor not yet read
  always_comb begin
    reader_has = 1'b0;
    reader_index = head;
    if ((used != 2'd0) && !entry_read[head]) begin
      reader_has = 1'b1;
    end else if ((used == 2'd2) && !entry_read[~head]) begin
      reader_has = 1'b1;
      reader_index = ~head;
    end
  end

  assign reader_kind = entry[reader_index].kind;
  assign reader_first_segment = entry[reader_index].packet.first_segment;
  assign reader_rows = entry_rows[reader_index];
  assign reader_start = reader_has & ~reader_busy;

  // a descriptor is started in the cycle after the previous one issued its last row, with no idle cycle
  assign current_segment = reader_start ? reader_first_segment : reader_segment;
  assign current_row = reader_start ? 8'd0 : reader_row;
  assign current_row_in_segment = reader_start ? 4'd0 : reader_row_in_segment;
  assign reader_active = reader_start ? reader_kind != DESCRIPTOR_REPLY : reader_busy;
  assign copy_active = reader_active & (reader_kind == DESCRIPTOR_COPY);
  assign void_active = reader_active & (reader_kind == DESCRIPTOR_VOID);
  assign walk_segment = current_segment;

  assign request_taken = request_valid & (request_dummy | read_grant);
  assign request_free = ~request_valid | request_taken;
  assign can_request = request_free & ((outstanding != 3'(ROWS_AHEAD)) | row_pop);
  assign rows_left = current_row != reader_rows;
  assign at_boundary = current_row_in_segment == 4'd8;

  // At a segment boundary the next segment's row 0 is requested in the same cycle as the step to it. The link
  // and its state are taken from registers loaded in the cycle before, so that the next segment's rows are
  // looked up through one select tree only. A segment is walked for at least eight cycles before its boundary.
  assign reader_advance = copy_active & rows_left & at_boundary & link_ready;
  assign issue_here = copy_active & rows_left & can_request &
                      (at_boundary ? walk_written & walk_last :
                                     (current_row_in_segment < walk_rows) | (walk_written & walk_last));
  assign issue_next = reader_advance & can_request & ((next_rows != 4'd0) | (next_written & next_last));
  assign reader_issue = issue_here | issue_next;
  assign reader_issue_read = issue_next ? next_rows != 4'd0 : ~at_boundary & (current_row_in_segment < walk_rows);
  assign copy_done = copy_active & (~rows_left | (reader_issue & (current_row + 8'd1 == reader_rows)));
  assign void_step = void_active & walk_written;
  assign void_done = void_step & walk_last;

  // every copy and void releases each segment once, a copy its last segment with its last beat
  assign release_walk_valid = reader_advance | void_step;
  assign release_walk_segment = current_segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_busy <= 1'b0;
      entry_read[0] <= 1'b0;
      entry_read[1] <= 1'b0;
    end else begin
      if (push) begin
        entry_read[push_index] <= 1'b0;
      end
      reader_busy <= reader_active & ~copy_done & ~void_done;
      if ((reader_start & (reader_kind == DESCRIPTOR_REPLY)) | copy_done | void_done) begin
        entry_read[reader_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_advance | (void_step & ~walk_last)) begin
      reader_segment <= reader_advance ? next_segment : walk_link;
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
    // written in every cycle of a copy's walk, so that its last write is the segment where the walk ends
    if (copy_active) begin
      entry_final[reader_index] <= issue_next ? next_segment : current_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= walk_written & ~walk_last;
    end
  end

  always_ff @(posedge clk) begin
    next_segment <= walk_link;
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
      outstanding <= outstanding + {2'd0, reader_issue} - {2'd0, row_pop};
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

  // beats: beat 0 of a descriptor that finds the queue empty is formed straight from the input
  assign bypass = (used == 2'd0) & descriptor_valid;
  assign current_valid = bypass | (used != 2'd0);
  assign current = bypass ? descriptor : entry[head];
  assign current_read = ~bypass & entry_read[head];
  assign beat_index = bypass ? 8'd0 : beat;
  assign copy_rows = entry_rows[head];
  assign copy_last_beat = entry_last_beat[head];
  assign kind_copy = current.kind == DESCRIPTOR_COPY;
  assign kind_reply = current.kind == DESCRIPTOR_REPLY;
  assign kind_void = current.kind == DESCRIPTOR_VOID;
  assign final_segment = entry_final[head];

  assign need_row = kind_copy & ~bypass & (beat_index != 8'd0) & ((beat_index - 8'd1) < copy_rows);
  assign is_last = kind_copy ? ~bypass & (beat_index == copy_last_beat) : kind_reply ? (beat_index == 8'd1) : 1'b1;
  assign send = current_valid & (kind_copy | kind_reply) & beat_ready & (~need_row | row_available) &
                (~is_last | (current_read & (kind_reply | final_ended)));
  assign pop = (send & is_last) | (current_valid & kind_void & current_read);
  assign row_pop = send & need_row;
  assign release_final_valid = send & is_last & kind_copy;
  assign release_final_segment = entry_final[head];
  assign copy_sent = send & is_last & kind_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
    end else if (pop) begin
      beat <= '0;
    end else if (send) begin
      beat <= beat_index + 8'd1;
    end
  end

  assign copy_user = {1'b0, 5'd0, current.packet.solicited, current.packet.immediate_present, current.user_flags,
                      current.packet.immediate, current.packet.qkey, current.packet.source_qp, current.qp};
  assign reply_user = {1'b1, 106'd0, current.packet.ipv4_header[134:130], current.packet.ipv4_header[150:135]};
  assign reply_data = {120'd0, 6'd0, current.packet.ipv4_header[129:128], current.packet.ipv4_header[127:0]};

  assign beat_valid = send;
  assign beat_last = is_last;

  always_comb begin
    beat_data = {row_head[191:0], (beat_index == 8'd1) ? current.packet.ipv4_header[159:96] : tail};
    beat_keep = is_last ? entry_keep[head] : '1;
    beat_user = is_last ? {126'd0, final_flags} : '0;
    if (kind_reply) begin
      beat_data = (beat_index == 8'd0) ? reply_data : counter_values;
      beat_keep = '1;
      beat_user = (beat_index == 8'd0) ? reply_user : '0;
    end else if (beat_index == 8'd0) begin
      beat_data = {current.packet.ipv4_header[95:0], 160'd0};
      beat_user = copy_user;
    end
  end

endmodule
