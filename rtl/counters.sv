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

  assign increment[0] = {2'b00, replicated};
  assign increment[1] = {2'b00, copies_sent};
  assign increment[2] = {2'b00, drop_no_space};
  assign increment[3] = {2'b00, drop_miss};
  assign increment[4] = {2'b00, drop_malformed};
  assign increment[5] = {3'b000, void_copy};
  assign increment[6] = {2'b00, table_parity};
  assign increment[7] = wqe_lost;

  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        gated_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[k] != 4'd0) | reset),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[k]);
      end
    end

    assign values[32*k +: 32] = count;
  end

endmodule
