`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // The pattern is shorter than a chain. Every flop still takes every bit, and fewer flops toggle at
  // once, which keeps the gate-level run to a minute or two.
  localparam int PATTERN_BITS = 256;
  localparam int FLUSH_BITS = 64;
  localparam realtime SHIFT_HALF_PERIOD = 5.0;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  wqe_req_data;
  logic         wqe_req_valid;
  logic         wqe_req_ready = 1'b1;
  logic [511:0] ft_in_data = '0;
  logic [63:0]  ft_in_side = '0;
  logic [511:0] ft_out_data;
  logic [63:0]  ft_out_side;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b1;

  orthez_mcd dut (.*);

  // both clocks at the shift period, fab_clk a quarter period behind
  always #(SHIFT_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(SHIFT_HALF_PERIOD / 2);
    forever #(SHIFT_HALF_PERIOD) fab_clk = ~fab_clk;
  end

  // chain table from the trace: index, clock, flops, inverting
  string  clock_name [CHAINS];
  integer length [CHAINS];
  logic [CHAINS-1:0] inverting = '0;
  logic [CHAINS-1:0] on_fabric = '0;
  logic   pattern [CHAINS][PATTERN_BITS];
  logic   start = 1'b0;
  logic [CHAINS-1:0] done = '0;
  integer misses [CHAINS];
  integer first_miss [CHAINS];
  integer checked [CHAINS];
  integer table_errors = 0;

  initial begin
    string  path;
    integer handle;
    integer fields;
    integer index;
    integer flops;
    integer inverts;
    integer rows;
    string  clock;
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains=FILE");
      table_errors = table_errors + 1;
    end else begin
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("cannot open %s", path);
        table_errors = table_errors + 1;
      end else begin
        while (!$feof(handle)) begin
          fields = $fscanf(handle, "%d %s %d %d\n", index, clock, flops, inverts);
          if (fields == 4 && index >= 0 && index < CHAINS && flops > 0) begin
            clock_name[index] = clock;
            length[index] = flops;
            inverting[index] = inverts != 0;
            on_fabric[index] = clock == "fab_clk";
            rows = rows + 1;
          end else if (fields != -1) begin
            $display("unparsed chain table row %0d", rows);
            table_errors = table_errors + 1;
            break;
          end
        end
        $fclose(handle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || (clock_name[chain] != "core_clk" && clock_name[chain] != "fab_clk")) begin
        $display("chain %2d missing from the chain table", chain);
        table_errors = table_errors + 1;
      end
    end

    // 0011 flush, then a pseudo-random sequence of its own for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = bit_index < FLUSH_BITS ? bit_index[1] : state[0];
      end
    end

    // reset applied and released with scan_en high, then the shift
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    start = 1'b1;
  end

  // After the rising edge of shift cycle N, scan_out carries the bit that went in
  // LENGTH - 1 cycles earlier, inverted if the chain inverts.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = on_fabric[chain] ? fab_clk : core_clk;

    initial begin
      integer position;
      logic   expected;

      misses[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
      wait (start);
      if (length[chain] > 0) begin
        @(negedge chain_clock);
        scan_in[chain] = pattern[chain][0];
        for (int cycle = 0; cycle < PATTERN_BITS + length[chain] - 1; cycle++) begin
          @(negedge chain_clock);
          position = cycle - length[chain] + 1;
          if (position >= 0) begin
            expected = pattern[chain][position] ^ inverting[chain];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              if (misses[chain] == 0) begin
                first_miss[chain] = position;
              end
              misses[chain] = misses[chain] + 1;
            end
          end
          scan_in[chain] = cycle + 1 < PATTERN_BITS ? pattern[chain][cycle + 1] : 1'b0;
        end
      end
      done[chain] = 1'b1;
    end
  end

  initial begin
    integer passed;
    integer failed;

    wait (start);
    wait (&done);
    passed = 0;
    failed = table_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %2d FAIL  not traced", chain);
        failed = failed + 1;
      end else if (misses[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("chain %2d pass  %-8s %4d flops, %-13s %0d of %0d bits back", chain, clock_name[chain],
          length[chain], inverting[chain] ? "inverting" : "non-inverting", checked[chain], PATTERN_BITS);
        passed = passed + 1;
      end else begin
        $display("chain %2d FAIL  %-8s %4d flops, %-13s %0d of %0d bits wrong, first at bit %0d", chain,
          clock_name[chain], length[chain], inverting[chain] ? "inverting" : "non-inverting", misses[chain],
          checked[chain], first_miss[chain]);
        failed = failed + 1;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
