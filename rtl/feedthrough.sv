module feedthrough #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // no reset and no gate, so the host write bus keeps running through a reset of this block
  always_ff @(posedge clk) begin
    first_stage <= in_data;
    second_stage <= first_stage;
  end

  assign out_data = second_stage;

endmodule
