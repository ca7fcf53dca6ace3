module counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [1:0]   replicated,
  input  logic [1:0]   copies_sent,
  input  logic [1:0]   drop_no_space,
  input  logic [1:0]   drop_miss,
  input  logic [1:0]   drop_malformed,
  input  logic         void_copy,
  input  logic [1:0]   table_parity,
  input  logic [3:0]   wqe_lost,
  output logic [255:0] values
);

  logic [3:0] increment [8];
  logic       clear;

  assign increment[0] = {2'b00, replicated};
  assign increment[1] = {2'b00, copies_sent};
  assign increment[2] = {2'b00, drop_no_space};
  assign increment[3] = {2'b00, drop_miss};
  assign increment[4] = {2'b00, drop_malformed};
  assign increment[5] = {3'b000, void_copy};
  assign increment[6] = {2'b00, table_parity};
  assign increment[7] = wqe_lost;

  // The counters take a local copy of the reset, one cycle late, so that the block's reset tree is off their
  // paths. The last clearing edge loads the increment of the first cycle out of reset, so nothing is lost.
  always_ff @(posedge clk) begin
    clear <= reset;
  end

  // The high half steps to a value prepared at an earlier increment, so that no 32-bit carry chain lies
  // on one path. An increment adds at most 15, so the low half wraps at most once in 273 increments, and
  // the increment after a wrap has already prepared the next high value.
  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        gated_clk;
    logic [11:0] low;
    logic [19:0] high;
    logic [19:0] high_next;
    logic [12:0] low_sum;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[k] != 4'd0) | clear),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    assign low_sum = {1'b0, low} + 13'(increment[k]);

    always_ff @(posedge gated_clk) begin
      if (clear) begin
        low <= 12'(increment[k]);
        high <= '0;
      end else begin
        low <= low_sum[11:0];
        if (low_sum[12]) begin
          high <= high_next;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      high_next <= high + 20'd1;
    end

    assign values[32*k +: 32] = {high, low};
  end

endmodule
