module table_hash (
  input  logic [43:0] key,
  output logic [7:0]  row0,
  output logic [7:0]  row1
);

  // bitwise crc-8, key fed most significant bit first, initial value 0, no final xor
  function automatic logic [7:0] crc8(input logic [43:0] data, input logic [7:0] polynomial);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 43; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? polynomial : 8'h00);
    end
    return crc;
  endfunction

  // key bits that reach crc bit b, found at elaboration, so that each bit is one balanced xor tree
  function automatic logic [43:0] taps(input logic [2:0] b, input logic [7:0] polynomial);
    logic [43:0] mask;
    logic [7:0] crc;
    for (int i = 0; i < 44; i++) begin
      crc = crc8(44'd1 << i, polynomial);
      mask[i] = crc[b];
    end
    return mask;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [43:0] TAPS0 = taps(3'(b), 8'h07);
    localparam logic [43:0] TAPS1 = taps(3'(b), 8'h1D);

    assign row0[b] = ^(key & TAPS0);
    assign row1[b] = ^(key & TAPS1);
  end

endmodule
