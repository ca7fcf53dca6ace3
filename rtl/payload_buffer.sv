module payload_buffer (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [8:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [8:0]   read_row,
  output logic         read_grant,
  output logic [255:0] read_data
);

  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [1:0]   bank_enable;
  logic [7:0]   bank_address [2];
  logic [255:0] bank_data [2];
  logic         read_bank;

  // row r lives in bank r[0] at address r[8:1]; a write has priority and a read to the same bank waits
  assign bank_write[0] = write_valid & ~write_row[0];
  assign bank_write[1] = write_valid & write_row[0];
  assign read_grant = read_valid & ~(write_valid & (write_row[0] == read_row[0]));
  assign bank_read[0] = read_grant & ~read_row[0];
  assign bank_read[1] = read_grant & read_row[0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_address
    assign bank_enable[bank] = bank_write[bank] | bank_read[bank];
    assign bank_address[bank] = bank_write[bank] ? write_row[8:1] : read_row[8:1];
  end

  payload_ram u_bank0 (
    .clk     (clk),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (write_data),
    .rd_out  (bank_data[0])
  );

  payload_ram u_bank1 (
    .clk     (clk),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (write_data),
    .rd_out  (bank_data[1])
  );

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank <= read_row[0];
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
