module wqe_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        write_valid,
  input  logic [45:0] write_data,
  output logic        write_hold,
  output logic [3:0]  write_used,
  output logic [3:0]  lost,
  input  logic        fab_clk,
  input  logic        fab_reset,
  output logic        read_valid,
  output logic [45:0] read_data,
  input  logic        read_take
);

  logic [45:0] words [8];
  logic        core_request;
  logic        core_ack;
  logic        fab_request_core;
  logic        fab_ack_core;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_core;
  logic [3:0]  read_gray_delayed;
  logic [3:0]  read_seen;
  logic        write_accept;
  logic        fab_request;
  logic        fab_ack;
  logic        core_request_fab;
  logic        core_ack_fab;
  logic        read_hold;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_fab;
  logic [3:0]  write_gray_delayed;
  logic [3:0]  write_seen;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Each reset raises a request that the other side acknowledges in the edge that clears its
  // own pointer. Both sides stay in hold through the whole four-phase handshake, so neither
  // pointer jumps to zero while the other side trusts its copy of it.

  // core side handshake
  bit_synchronizer u_fab_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (fab_request),
    .q     (fab_request_core)
  );

  bit_synchronizer u_fab_ack_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (fab_ack),
    .q     (fab_ack_core)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      core_request <= 1'b1;
    end else if (fab_ack_core) begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_ack <= fab_request_core;
  end

  assign write_hold = reset | core_request | fab_ack_core | fab_request_core;

  // write pointer and words
  assign write_accept = write_valid & ~write_hold;

  always_ff @(posedge clk) begin
    if (write_hold) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_clk;
    logic [45:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_accept & (write_binary[2:0] == 3'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[i] = word;
  end

  // Two registers follow the synchronizer so that a pointer cleared by the other side's
  // reset is seen no earlier than that reset; the count of lost requests uses the last
  // value read before it.
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    bit_synchronizer u_sync (
      .clk   (clk),
      .reset (write_hold),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  always_ff @(posedge clk) begin
    if (write_hold) begin
      read_gray_delayed <= '0;
      read_seen <= '0;
    end else begin
      read_gray_delayed <= read_gray_core;
      read_seen <= gray_to_binary(read_gray_delayed);
    end
  end

  assign write_used = write_binary - read_seen;
  assign lost = write_hold ? write_used + 4'(write_valid) : 4'd0;

  // fabric side handshake
  bit_synchronizer u_core_request_sync (
    .clk   (fab_clk),
    .reset (1'b0),
    .d     (core_request),
    .q     (core_request_fab)
  );

  bit_synchronizer u_core_ack_sync (
    .clk   (fab_clk),
    .reset (1'b0),
    .d     (core_ack),
    .q     (core_ack_fab)
  );

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      fab_request <= 1'b1;
    end else if (core_ack_fab) begin
      fab_request <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    fab_ack <= core_request_fab;
  end

  assign read_hold = fab_reset | fab_request | core_ack_fab | core_request_fab;

  // read pointer
  always_ff @(posedge fab_clk) begin
    if (read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    bit_synchronizer u_sync (
      .clk   (fab_clk),
      .reset (read_hold),
      .d     (write_gray[i]),
      .q     (write_gray_fab[i])
    );
  end

  always_ff @(posedge fab_clk) begin
    if (read_hold) begin
      write_gray_delayed <= '0;
      write_seen <= '0;
    end else begin
      write_gray_delayed <= write_gray_fab;
      write_seen <= gray_to_binary(write_gray_delayed);
    end
  end

  assign read_valid = ~read_hold & (write_seen != read_binary);
  assign read_data = words[read_binary[2:0]];

endmodule
