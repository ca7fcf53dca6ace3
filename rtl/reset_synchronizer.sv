module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first;
  logic second;

  // asserted at once by the pin, released two edges after it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b1;
      second <= 1'b1;
    end else begin
      first <= 1'b0;
      second <= first;
    end
  end

  assign reset = second;

endmodule
