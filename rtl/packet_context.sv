module packet_context (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  output logic [1:0]   slot_index,
  output logic         slot_free,
  input  logic         capture_header_valid,
  input  logic [159:0] capture_header,
  input  logic         admit_data,
  input  logic [5:0]   admit_first_segment,
  input  logic [1:0]   packet_slot,
  input  logic         qkey_valid,
  input  logic [31:0]  qkey,
  input  logic         source_qp_valid,
  input  logic [23:0]  source_qp,
  input  logic         immediate_valid,
  input  logic [31:0]  immediate,
  input  logic         final_valid,
  input  logic         final_good,
  input  logic [12:0]  final_length,
  input  logic         final_immediate,
  input  logic         final_solicited,
  input  logic         lookup_request_valid,
  input  logic [43:0]  lookup_request_key,
  input  logic         writer_end_valid,
  input  logic [1:0]   writer_end_slot,

  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [43:0]  lookup_key,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic         result_parity_error,
  input  logic [10:0]  result_base,
  input  logic [6:0]   result_count,

  output logic         credit_available,
  input  logic         take_credit,
  input  logic         record_done,
  output logic         record_valid,
  output orthez_mcd_pkg::packet_record_t record,
  input  logic         reply_start,
  output logic         reply_hold,

  output logic         resolve_valid,
  output logic [1:0]   resolve_slot,
  output logic [6:0]   resolve_count,
  output logic         resolve_malformed,
  output logic         resolve_miss,
  output logic         resolve_parity
);

  // a packet holds a slot from its first beat until its lookup has resolved and ingress has finished with it
  localparam int SLOTS = orthez_mcd_pkg::RECORDS;

  logic         busy [SLOTS];
  logic         header_final [SLOTS];
  logic         header_good [SLOTS];
  logic         lookup_issued [SLOTS];
  logic         resolved [SLOTS];
  logic         writer_ended [SLOTS];
  logic [159:0] slot_header [SLOTS];
  logic [31:0]  slot_qkey [SLOTS];
  logic [23:0]  slot_source_qp [SLOTS];
  logic [31:0]  slot_immediate [SLOTS];
  logic [12:0]  slot_length [SLOTS];
  logic         slot_immediate_present [SLOTS];
  logic         slot_solicited [SLOTS];
  logic [5:0]   slot_first_segment [SLOTS];
  logic [1:0]   write_pointer;
  logic [1:0]   resolve_pointer;
  logic [1:0]   free_pointer;

  logic         issue_clock;
  logic         hold_clock;
  logic         issue_load;
  logic         hold_load;
  logic [43:0]  issue_key;
  logic         hold_valid;
  logic [43:0]  hold_key;

  logic         held_result_valid;
  logic         held_hit;
  logic         held_parity_error;
  logic [10:0]  held_base;
  logic [6:0]   held_count;
  logic         result_available;
  logic         use_hit;
  logic         use_parity_error;
  logic [10:0]  use_base;
  logic [6:0]   use_count;
  logic         waiting;
  logic         go;
  logic         consume;
  logic         replicate;
  logic [2:0]   credits;
  logic         reply_wait [SLOTS];
  logic         reply_wait_next [SLOTS];
  logic         reply_hold_next;

  assign slot_index = write_pointer;
  assign slot_free = ~busy[write_pointer];

  // slot fields, written as the beats that hold them arrive
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         header_clock;
    logic         qkey_clock;
    logic [159:0] header_q;
    logic [31:0]  qkey_q;
    logic [31:0]  immediate_q;
    logic         immediate_clock;
    logic         header_enable;
    logic         qkey_enable;
    logic         immediate_enable;

    assign header_enable = capture_header_valid & (write_pointer == 2'(slot)) & ~busy[slot];
    assign qkey_enable = qkey_valid & (packet_slot == 2'(slot));
    assign immediate_enable = immediate_valid & (packet_slot == 2'(slot));

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_enable),
      .scan_enable (scan_enable),
      .gated_clk   (header_clock)
    );

    clock_gate u_qkey_gate (
      .clk         (clk),
      .enable      (qkey_enable),
      .scan_enable (scan_enable),
      .gated_clk   (qkey_clock)
    );

    clock_gate u_immediate_gate (
      .clk         (clk),
      .enable      (immediate_enable),
      .scan_enable (scan_enable),
      .gated_clk   (immediate_clock)
    );

    always_ff @(posedge header_clock) begin
      header_q <= capture_header;
    end

    always_ff @(posedge qkey_clock) begin
      qkey_q <= qkey;
    end

    always_ff @(posedge immediate_clock) begin
      immediate_q <= immediate;
    end

    assign slot_header[slot] = header_q;
    assign slot_qkey[slot] = qkey_q;
    assign slot_immediate[slot] = immediate_q;

    // A free slot loads the admission values in every cycle, so that the admission reaches only its busy flag.
    // Only the write pointer's slot is admitted, and a free slot's other state is not read.
    always_ff @(posedge clk) begin
      if (source_qp_valid && (packet_slot == 2'(slot))) begin
        slot_source_qp[slot] <= source_qp;
      end
      if (!busy[slot]) begin
        slot_first_segment[slot] <= admit_first_segment;
      end
      if (final_valid && (packet_slot == 2'(slot))) begin
        slot_length[slot] <= final_length;
        slot_immediate_present[slot] <= final_immediate;
        slot_solicited[slot] <= final_solicited;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[slot] <= 1'b0;
        header_final[slot] <= 1'b0;
        header_good[slot] <= 1'b0;
        lookup_issued[slot] <= 1'b0;
        resolved[slot] <= 1'b0;
        writer_ended[slot] <= 1'b0;
      end else if (!busy[slot]) begin
        busy[slot] <= admit_data & (write_pointer == 2'(slot));
        header_final[slot] <= final_valid;
        header_good[slot] <= final_good;
        lookup_issued[slot] <= lookup_request_valid;
        resolved[slot] <= 1'b0;
        writer_ended[slot] <= 1'b0;
      end else begin
        if (final_valid && (packet_slot == 2'(slot))) begin
          header_final[slot] <= 1'b1;
          header_good[slot] <= final_good;
        end
        if (lookup_request_valid && (packet_slot == 2'(slot))) begin
          lookup_issued[slot] <= 1'b1;
        end
        if (go && (resolve_pointer == 2'(slot))) begin
          resolved[slot] <= 1'b1;
        end
        if (writer_end_valid && (writer_end_slot == 2'(slot))) begin
          writer_ended[slot] <= 1'b1;
        end
        if (busy[slot] && resolved[slot] && writer_ended[slot] && (free_pointer == 2'(slot))) begin
          busy[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      resolve_pointer <= '0;
      free_pointer <= '0;
    end else begin
      if (admit_data) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (go) begin
        resolve_pointer <= resolve_pointer + 2'd1;
      end
      if (busy[free_pointer] && resolved[free_pointer] && writer_ended[free_pointer]) begin
        free_pointer <= free_pointer + 2'd1;
      end
    end
  end

  // lookup issue register with a one-entry holding register behind it
  assign issue_load = ~lookup_valid | lookup_ready;
  assign hold_load = lookup_request_valid & ~(issue_load & ~hold_valid);

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .scan_enable (scan_enable),
    .gated_clk   (issue_clock)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .scan_enable (scan_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_key <= hold_valid ? hold_key : lookup_request_key;
  end

  always_ff @(posedge hold_clock) begin
    hold_key <= lookup_request_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (issue_load) begin
        lookup_valid <= hold_valid | lookup_request_valid;
      end
      if (issue_load & hold_valid) begin
        hold_valid <= lookup_request_valid;
      end else if (lookup_request_valid & ~issue_load) begin
        hold_valid <= 1'b1;
      end
    end
  end

  assign lookup_key = issue_key;

  // results arrive in lookup order; one that its packet cannot take yet waits here
  assign result_available = held_result_valid | result_valid;
  assign use_hit = held_result_valid ? held_hit : result_hit;
  assign use_parity_error = held_result_valid ? held_parity_error : result_parity_error;
  assign use_base = held_result_valid ? held_base : result_base;
  assign use_count = held_result_valid ? held_count : result_count;

  assign waiting = busy[resolve_pointer] & ~resolved[resolve_pointer] & header_final[resolve_pointer];
  assign go = waiting & (~lookup_issued[resolve_pointer] | result_available);
  assign consume = go & lookup_issued[resolve_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      held_result_valid <= 1'b0;
    end else begin
      held_result_valid <= (held_result_valid & ~consume) | (result_valid & (held_result_valid | ~consume));
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid & (held_result_valid | ~consume)) begin
      held_hit <= result_hit;
      held_parity_error <= result_parity_error;
      held_base <= result_base;
      held_count <= result_count;
    end
  end

  // drop reasons in order: malformed, table parity, miss (a parity error means that no good slot matched)
  assign replicate = consume & header_good[resolve_pointer] & ~use_parity_error & use_hit & (use_count != 7'd0);
  assign resolve_valid = go;
  assign resolve_slot = resolve_pointer;
  assign resolve_count = replicate ? use_count : 7'd0;
  assign resolve_malformed = go & ~header_good[resolve_pointer];
  assign resolve_parity = go & header_good[resolve_pointer] & use_parity_error;
  assign resolve_miss = go & header_good[resolve_pointer] & ~use_parity_error & ~replicate;

  assign record_valid = replicate;
  assign record.base = use_base;
  assign record.count = use_count;
  assign record.first_segment = slot_first_segment[resolve_pointer];
  assign record.payload_length = slot_length[resolve_pointer];
  assign record.ipv4_header = slot_header[resolve_pointer];
  assign record.source_qp = slot_source_qp[resolve_pointer];
  assign record.qkey = slot_qkey[resolve_pointer];
  assign record.immediate = slot_immediate_present[resolve_pointer] ? slot_immediate[resolve_pointer] : 32'd0;
  assign record.immediate_present = slot_immediate_present[resolve_pointer];
  assign record.solicited = slot_solicited[resolve_pointer];

  // A reply that starts waits for every data packet admitted before it whose record is not yet in the packet
  // queue, which takes in every packet that read the table before the reply's first command took effect.
  // Each waits until it resolves, with its record written or dropped. The hold is registered, so that the
  // reply's valid only gains a flop input.
  always_comb begin
    reply_hold_next = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      reply_wait_next[slot] = (reply_start ? busy[slot] & ~resolved[slot] : reply_wait[slot])
                            & ~(go & (resolve_pointer == 2'(slot)));
      reply_hold_next = reply_hold_next | reply_wait_next[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_hold <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        reply_wait[slot] <= 1'b0;
      end
    end else begin
      reply_hold <= reply_hold_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        reply_wait[slot] <= reply_wait_next[slot];
      end
    end
  end

  // packet-queue records: taken at admission, returned by replication or at a drop
  assign credit_available = credits != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(orthez_mcd_pkg::RECORDS);
    end else begin
      credits <= credits - {2'd0, take_credit} + {2'd0, record_done} + {2'd0, go & ~replicate};
    end
  end

endmodule
