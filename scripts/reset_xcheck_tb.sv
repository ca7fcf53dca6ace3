`timescale 1ns/1ps

module reset_xcheck_tb;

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
  logic         scan_en = 1'b0;

  integer errors = 0;
  integer core_cycles = 0;
  logic   core_checking = 1'b0;
  logic   fab_checking = 1'b0;

  orthez_mcd dut (.*);

  always #0.4545 core_clk = ~core_clk;
  always #0.5 fab_clk = ~fab_clk;

  // control outputs must be known from the first edge after each reset is asserted
  always @(negedge core_clk) begin
    if (core_checking && (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)) begin
      $display("unknown s_axis_tready at core cycle %0d", core_cycles);
      errors = errors + 1;
    end
    if (core_checking && (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)) begin
      $display("unknown m_axis_tvalid at core cycle %0d", core_cycles);
      errors = errors + 1;
    end
    if (core_checking && m_axis_tvalid === 1'b1 && (^{m_axis_tlast, m_axis_tkeep} === 1'bx)) begin
      $display("unknown m_axis_tlast or tkeep with tvalid at core cycle %0d", core_cycles);
      errors = errors + 1;
    end
    core_cycles = core_cycles + 1;
  end

  always @(negedge fab_clk) begin
    if (fab_checking && (wqe_req_valid !== 1'b0 && wqe_req_valid !== 1'b1)) begin
      $display("unknown wqe_req_valid");
      errors = errors + 1;
    end
  end

  initial begin
    repeat (2) @(posedge core_clk);
    #0.1 core_checking = 1'b1;
    fab_checking = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // through the table clear and well past it
    repeat (400) @(posedge core_clk);
    if (s_axis_tready !== 1'b1) begin
      $display("s_axis_tready not high after the table clear");
      errors = errors + 1;
    end

    // each reset alone once more
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);

    if (errors == 0) begin
      $display("reset check: 1 passed, 0 failed");
      $finish;
    end
    $display("reset check: 0 passed, 1 failed (%0d unknown control outputs)", errors);
    $fatal(1);
  end

endmodule
