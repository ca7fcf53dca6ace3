module wqe_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        push_valid,
  input  logic [45:0] push_request,
  output logic [7:0]  lane_full,
  input  logic        fifo_hold,
  input  logic [3:0]  fifo_used,
  output logic        fifo_write,
  output logic [45:0] fifo_data
);

  logic [4:0]  head [8];
  logic [4:0]  tail [8];
  logic [7:0]  lane_ready;
  logic [2:0]  push_lane;
  logic        push_pending;
  logic [6:0]  push_address;
  logic [45:0] push_data;
  logic        push_clk;
  logic [2:0]  priority_lane;
  logic        pop_found;
  logic [2:0]  pop_lane;
  logic        pop;
  logic        read_pending;
  logic [63:0] ram_read_data;
  logic [17:0] unused_ram_bits;

  assign push_lane = push_request[2:0];

  // lane pointers, with a wrap bit to tell full from empty
  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign lane_full[l] = (tail[l][4] != head[l][4]) & (tail[l][3:0] == head[l][3:0]);
    assign lane_ready[l] = tail[l] != head[l];

    always_ff @(posedge clk) begin
      if (reset) begin
        tail[l] <= '0;
      end else if (push_valid && push_lane == 3'(l)) begin
        tail[l] <= tail[l] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head[l] <= '0;
      end else if (pop && pop_lane == 3'(l)) begin
        head[l] <= head[l] + 5'd1;
      end
    end
  end

  // push register: the request reaches the RAM in the cycle after it is queued
  always_ff @(posedge clk) begin
    if (reset) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= push_valid;
    end
  end

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_valid),
    .scan_enable (scan_enable),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_address <= {push_lane, tail[push_lane][3:0]};
    push_data <= push_request;
  end

  // round robin over the lanes that hold requests
  always_comb begin
    pop_found = 1'b0;
    pop_lane = priority_lane;
    for (int step = 7; step >= 0; step--) begin
      if (lane_ready[3'(priority_lane + 3'(step))]) begin
        pop_found = 1'b1;
        pop_lane = 3'(priority_lane + 3'(step));
      end
    end
  end

  // a pop takes the RAM only when no push does, and only with room in the FIFO
  assign pop = pop_found & ~push_pending & ~fifo_hold & ((fifo_used + 4'(read_pending)) < 4'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_lane <= '0;
    end else if (pop) begin
      priority_lane <= pop_lane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= pop;
    end
  end

  wqe_ram u_ram (
    .clk        (clk),
    .enable     (push_pending | pop),
    .write      (push_pending),
    .address    (push_pending ? push_address : {pop_lane, head[pop_lane][3:0]}),
    .write_data ({18'd0, push_data}),
    .read_data  (ram_read_data)
  );

  assign fifo_write = read_pending;
  assign fifo_data = ram_read_data[45:0];
  assign unused_ram_bits = ram_read_data[63:46];

endmodule
