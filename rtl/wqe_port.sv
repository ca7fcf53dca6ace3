module wqe_port (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        scan_enable,
  input  logic        request_valid,
  input  logic [45:0] request,
  output logic        request_take,
  output logic [63:0] wqe_req_data,
  output logic        wqe_req_valid,
  input  logic        wqe_req_ready
);

  logic        port_valid;
  logic [45:0] port_data;
  logic        port_load;
  logic        port_clk;

  // wqe_req_ready loads the port register directly; only a fabric reset empties it
  assign port_load = ~port_valid | wqe_req_ready;
  assign request_take = port_load & request_valid;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= request_valid;
    end
  end

  clock_gate u_gate (
    .clk         (fab_clk),
    .enable      (request_take),
    .scan_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= request;
  end

  assign wqe_req_valid = port_valid & ~fab_reset;
  assign wqe_req_data = {18'd0, port_data};

endmodule
