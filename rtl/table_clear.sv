module table_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clearing,
  output logic [7:0] row,
  output logic       clear_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      row <= row + 8'd1;
      clear_done <= row == 8'd255;
    end
  end

  assign clearing = !clear_done && !reset;

endmodule
