module member_list
  import orthez_mcd_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,
  output logic          clear_done,
  input  logic [7:0]    read_select,
  input  logic [10:0]   read_index,
  output logic [23:0]   read_qp,
  output logic [7:0]    read_user_flags,
  output logic          read_good,
  output logic [7:0]    read_lane,
  input  logic          write_valid,
  output logic          write_ready,
  input  logic [10:0]   write_index,
  input  member_entry_t write_entry
);

  logic          clearing;
  logic [7:0]    clear_row;
  logic          clear_write;
  logic          pending_valid;
  logic [10:0]   pending_index;
  member_entry_t pending_entry;
  logic          pending_clk;
  logic          write_accept;
  logic          pending_write;
  logic [7:0]    pending_banks;
  logic [33:0]   bank_write_data;
  logic [33:0]   bank_read_data [8];
  logic [2:0]    capture_bank;
  logic          forward_valid;
  logic [10:0]   forward_index;
  logic          forward;
  member_entry_t selected_entry;
  logic          capture_enable;
  logic          capture_clk;

  // clear of every row after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = ~clearing;
  assign clear_write = clearing & ~reset;

  // one waiting member write
  assign write_ready = ~pending_valid & ~clearing;
  assign write_accept = write_valid & write_ready;
  assign pending_banks = pending_valid ? 8'(1) << pending_index[10:8] : 8'd0;
  assign pending_write = |(pending_banks & ~read_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (write_accept) begin
      pending_valid <= 1'b1;
    end else if (pending_write) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_accept),
    .scan_enable (scan_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_index <= write_index;
    pending_entry <= write_entry;
  end

  // banks: the walk takes its bank, a waiting write any other
  assign bank_write_data = clearing ? 34'd0 : pending_entry;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here = read_select[b];
    assign write_here = pending_banks[b] & ~read_select[b];
    assign address = read_here ? read_index[7:0] : (clearing ? clear_row : pending_index[7:0]);

    member_bank u_bank (
      .clk        (clk),
      .enable     (clear_write | read_here | write_here),
      .write      (clear_write | write_here),
      .address    (address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // bank select and capture
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= |read_select;
    end
  end

  // A walk read of the entry that a write waits to land, or is accepted for in the same cycle, takes the
  // waiting entry instead of the bank's old word, so no read issued in or after the cycle that accepts the
  // write sees the old entry. The hit is found in the read's issue cycle, which leaves a single select after the bank
  // select. The waiting entry cannot change before the capture, since a write lands before the next one is
  // accepted, and never in a cycle that reads its bank.
  assign forward_valid = pending_valid | (write_valid & ~clearing);
  assign forward_index = pending_valid ? pending_index : write_index;

  always_ff @(posedge clk) begin
    capture_bank <= read_index[10:8];
    forward <= forward_valid & (read_index == forward_index);
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  // Parity and the lane decode are taken before the capture register, where the macro path has time to
  // spare, so that the descriptor decision behind it starts from registers.
  assign selected_entry = forward ? pending_entry : bank_read_data[capture_bank];

  always_ff @(posedge capture_clk) begin
    read_qp <= selected_entry.qp;
    read_user_flags <= selected_entry.user_flags;
    read_good <= selected_entry.valid & ~(^selected_entry);
    read_lane <= 8'(1) << selected_entry.qp[2:0];
  end

endmodule
