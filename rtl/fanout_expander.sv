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
  output logic                  read_valid,
  output logic [10:0]           read_index,
  input  member_entry_t         read_entry,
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
  logic [10:0]      stage_c_index;
  logic [6:0]       stage_c_remaining;
  logic             stage_c_reply;
  packet_record_t   stage_c_record;
  logic             entry_good;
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
    .read_slot    (stage_c_pointer[1:0]),
    .read_record  (stage_c_record)
  );

  // next entry to read: the walk in progress, a waiting record, or an arriving one
  assign stored = tail_pointer != walk_pointer;

  always_comb begin
    if (walk_started) begin
      source_valid = 1'b1;
      source_index = walk_index;
      source_remaining = walk_remaining;
      source_reply = 1'b0;
    end else if (stored) begin
      source_valid = 1'b1;
      source_index = start_base;
      source_remaining = start_count;
      source_reply = start_reply;
    end else begin
      source_valid = arrival;
      source_index = record.base;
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
  assign read_valid = issue & ~source_reply;
  assign read_index = source_index;

  // descriptor of the captured entry
  assign entry_good = read_entry.valid & ~(^read_entry);

  always_comb begin
    if (stage_c_reply) begin
      kind = DESCRIPTOR_REPLY;
    end else if (entry_good) begin
      kind = DESCRIPTOR_COPY;
    end else begin
      kind = DESCRIPTOR_VOID;
    end
  end

  assign lane = read_entry.qp[2:0];
  assign blocked = stage_c_valid & (kind == DESCRIPTOR_COPY) & lane_full[lane];
  assign descriptor_write = stage_c_valid & ~blocked;
  assign descriptor.kind = kind;
  assign descriptor.qp = read_entry.qp;
  assign descriptor.user_flags = read_entry.user_flags;
  assign descriptor.packet = stage_c_record;
  assign request_push = descriptor_write & (kind == DESCRIPTOR_COPY);
  assign request = {read_entry.user_flags, 14'd40 + 14'(stage_c_record.payload_length), read_entry.qp};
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
    stage_c_index <= stage_b_index;
    stage_c_remaining <= stage_b_remaining;
    stage_c_reply <= stage_b_reply;
  end

endmodule
