module fanout_expander
  import orthez_mcd_pkg::*;
#(
  parameter int COPY_QUEUE_DEPTH = 16,
  localparam int COUNT_BITS = $clog2(COPY_QUEUE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  record_valid,
  input  packet_record_t        record,
  input  logic                  reply_valid,
  output logic                  reply_ready,
  input  reply_t                reply,
  output logic                  record_done,
  output logic [7:0]            read_select,
  output logic [10:0]           read_index,
  input  logic [23:0]           read_qp,
  input  logic [7:0]            read_user_flags,
  input  logic                  read_good,
  input  logic [7:0]            read_lane,
  input  logic [COUNT_BITS-1:0] queue_count,
  output logic                  descriptor_write,
  output copy_descriptor_t      descriptor,
  input  logic [7:0]            lane_full,
  output logic                  request_push,
  output logic [45:0]           request,
  output logic                  void_copy
);

  logic             arrival;
  logic             arrival_reply;
  packet_record_t   arrival_record;
  logic [2:0]       tail_pointer;
  logic [2:0]       walk_pointer;
  logic             walk_started;
  logic [10:0]      walk_index;
  logic [6:0]       walk_remaining;
  logic [10:0]      start_base;
  logic [6:0]       start_count;
  logic             start_reply;
  logic             stored;
  logic             source_valid;
  logic [10:0]      source_index;
  logic [7:0]       source_banks;
  logic [6:0]       source_remaining;
  logic             source_reply;
  logic             source_last;
  logic             credit;
  logic             lane_waiting;
  logic             issue;
  logic             stage_b_valid;
  logic [2:0]       stage_b_pointer;
  logic [10:0]      stage_b_index;
  logic [6:0]       stage_b_remaining;
  logic             stage_b_reply;
  logic             stage_c_valid;
  logic [2:0]       stage_c_pointer;
  logic [3:0]       stage_c_slot;
  logic [10:0]      stage_c_index;
  logic [6:0]       stage_c_remaining;
  logic             stage_c_reply;
  packet_record_t   stage_c_record;
  descriptor_kind_t kind;
  logic [2:0]       lane;
  logic             blocked;
  logic             wait_valid;
  logic [2:0]       wait_lane;

  // arrivals in order, a record ahead of a reply in the same cycle
  assign reply_ready = ~record_valid;
  assign arrival = record_valid | reply_valid;
  assign arrival_reply = ~record_valid;

  always_comb begin
    arrival_record = record;
    if (!record_valid) begin
      arrival_record = '0;
      arrival_record.ipv4_header[150:0] = reply;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_pointer <= '0;
    end else if (arrival) begin
      tail_pointer <= tail_pointer + 3'd1;
    end
  end

  packet_queue u_packet_queue (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .write_valid  (arrival),
    .write_slot   (tail_pointer[1:0]),
    .write_reply  (arrival_reply),
    .write_record (arrival_record),
    .start_slot   (walk_pointer[1:0]),
    .start_base   (start_base),
    .start_count  (start_count),
    .start_reply  (start_reply),
    .read_slot    (stage_c_slot),
    .read_record  (stage_c_record)
  );

  // next entry to read: the walk in progress, a waiting record, or an arriving one
  assign stored = tail_pointer != walk_pointer;

  // The bank of each source is decoded before the select, which keeps a compare off the path from an
  // arriving record to the member bank enables.
  always_comb begin
    if (walk_started) begin
      source_valid = 1'b1;
      source_index = walk_index;
      source_banks = 8'(1) << walk_index[10:8];
      source_remaining = walk_remaining;
      source_reply = 1'b0;
    end else if (stored) begin
      source_valid = 1'b1;
      source_index = start_base;
      source_banks = 8'(1) << start_base[10:8];
      source_remaining = start_count;
      source_reply = start_reply;
    end else begin
      source_valid = arrival;
      source_index = record.base;
      source_banks = 8'(1) << record.base[10:8];
      source_remaining = record.count;
      source_reply = arrival_reply;
    end
  end

  assign source_last = source_reply | (source_remaining == 7'd1);

  // issue when the copy queue has room for everything in flight
  assign credit = (queue_count + COUNT_BITS'(stage_b_valid) + COUNT_BITS'(stage_c_valid)) < COUNT_BITS'(COPY_QUEUE_DEPTH);
  assign lane_waiting = wait_valid & lane_full[wait_lane];
  // A reply reads no bank, so a waiting member write lands in the reply's issue cycle at the latest.
  assign issue = source_valid & credit & ~lane_waiting;
  assign read_select = (issue & ~source_reply) ? source_banks : 8'd0;
  assign read_index = source_index;

  // descriptor of the captured entry
  always_comb begin
    if (stage_c_reply) begin
      kind = DESCRIPTOR_REPLY;
    end else if (read_good) begin
      kind = DESCRIPTOR_COPY;
    end else begin
      kind = DESCRIPTOR_VOID;
    end
  end

  assign lane = read_qp[2:0];
  assign blocked = stage_c_valid & ~stage_c_reply & read_good & |(read_lane & lane_full);
  assign descriptor_write = stage_c_valid & ~blocked;
  assign descriptor.kind = kind;
  assign descriptor.qp = read_qp;
  assign descriptor.user_flags = read_user_flags;
  assign descriptor.packet = stage_c_record;
  assign request_push = descriptor_write & (kind == DESCRIPTOR_COPY);
  assign request = {read_user_flags, 14'd40 + 14'(stage_c_record.payload_length), read_qp};
  assign void_copy = descriptor_write & (kind == DESCRIPTOR_VOID);
  assign record_done = descriptor_write & (stage_c_reply | (stage_c_remaining == 7'd1));

  // walk position; a copy whose lane is full rewinds the walk to itself
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      walk_started <= 1'b0;
    end else if (blocked) begin
      walk_pointer <= stage_c_pointer;
      walk_started <= 1'b1;
    end else if (issue) begin
      if (source_last) begin
        walk_pointer <= walk_pointer + 3'd1;
        walk_started <= 1'b0;
      end else begin
        walk_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      walk_index <= stage_c_index;
      walk_remaining <= stage_c_remaining;
    end else if (issue) begin
      walk_index <= source_index + 11'd1;
      walk_remaining <= source_remaining - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
    end else if (blocked) begin
      wait_valid <= 1'b1;
    end else if (!lane_waiting) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      wait_lane <= lane;
    end
  end

  // read and capture stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_b_valid <= issue & ~blocked;
      stage_c_valid <= stage_b_valid & ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_pointer <= walk_pointer;
    stage_b_index <= source_index;
    stage_b_remaining <= source_remaining;
    stage_b_reply <= source_reply;
    stage_c_pointer <= stage_b_pointer;
    stage_c_slot <= 4'(1) << stage_b_pointer[1:0];
    stage_c_index <= stage_b_index;
    stage_c_remaining <= stage_b_remaining;
    stage_c_reply <= stage_b_reply;
  end

endmodule
