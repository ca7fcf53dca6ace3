module packet_queue
  import orthez_mcd_pkg::*;
(
  input  logic           clk,
  input  logic           scan_enable,
  input  logic           write_valid,
  input  logic [1:0]     write_slot,
  input  logic           write_reply,
  input  packet_record_t write_record,
  input  logic [1:0]     start_slot,
  output logic [10:0]    start_base,
  output logic [6:0]     start_count,
  output logic           start_reply,
  input  logic [3:0]     read_slot,
  output packet_record_t read_record
);

  packet_record_t records [RECORDS];
  logic           replies [RECORDS];
  packet_record_t start_record;

  for (genvar i = 0; i < RECORDS; i++) begin : g_slot
    logic           slot_clk;
    packet_record_t slot_record;
    logic           slot_reply;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_slot == 2'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_record <= write_record;
      slot_reply <= write_reply;
    end

    assign records[i] = slot_record;
    assign replies[i] = slot_reply;
  end

  assign start_record = records[start_slot];
  assign start_base = start_record.base;
  assign start_count = start_record.count;
  assign start_reply = replies[start_slot];
  // the read slot is one-hot, so that the record select is a single AND-OR level
  always_comb begin
    read_record = '0;
    for (int i = 0; i < RECORDS; i++) begin
      read_record = read_record | (read_slot[i] ? records[i] : '0);
    end
  end

endmodule
