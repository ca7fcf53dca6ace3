module ingress_aligner (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         row_load,
  input  logic [2:0]   row_shift,
  output logic [255:0] row_data
);

  logic         previous_clock;
  logic         row_clock;
  logic [255:0] previous_beat;
  logic [479:0] window;
  logic [351:0] step16;
  logic [287:0] step8;
  logic [255:0] step4;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .scan_enable (scan_enable),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_beat <= beat_data;
  end

  // A row is bytes 4*row_shift to 4*row_shift+31 of the previous beat followed by the present one, so only
  // the low 60 bytes of the pair are needed. The largest step comes first: it narrows the window from 60 to
  // 44 bytes at once, which gives 896 two-input selects against 1,088 with the smallest step first, for about
  // the same total length of vertical wire. Bit lanes run straight through in the order of the macro pins.
  assign window = {beat_data[223:0], previous_beat};

  for (genvar byte_index = 0; byte_index < 44; byte_index++) begin : g_step16
    assign step16[8*byte_index +: 8] = row_shift[2] ? window[8*(byte_index+16) +: 8] : window[8*byte_index +: 8];
  end

  for (genvar byte_index = 0; byte_index < 36; byte_index++) begin : g_step8
    assign step8[8*byte_index +: 8] = row_shift[1] ? step16[8*(byte_index+8) +: 8] : step16[8*byte_index +: 8];
  end

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_step4
    assign step4[8*byte_index +: 8] = row_shift[0] ? step8[8*(byte_index+4) +: 8] : step8[8*byte_index +: 8];
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .scan_enable (scan_enable),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= step4;
  end

endmodule
