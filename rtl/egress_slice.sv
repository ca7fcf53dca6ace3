module egress_slice (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [127:0] in_user,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [127:0] m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         output_valid;
  logic         skid_valid;
  logic         output_load;
  logic         skid_load;
  logic         output_clock;
  logic         skid_clock;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [127:0] skid_user;

  // m_axis_tready reaches only the two gate enables and the two valid flops, so that its port path stays short
  assign output_load = m_axis_tready | ~output_valid;
  assign skid_load = ~m_axis_tready & output_valid & ~skid_valid & in_valid;
  assign in_ready = ~skid_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .scan_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .scan_enable (scan_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= skid_valid ? skid_data : in_data;
    m_axis_tkeep <= skid_valid ? skid_keep : in_keep;
    m_axis_tlast <= skid_valid ? skid_last : in_last;
    m_axis_tuser <= skid_valid ? skid_user : in_user;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
    skid_keep <= in_keep;
    skid_last <= in_last;
    skid_user <= in_user;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | in_valid;
    end
  end

  assign m_axis_tvalid = output_valid & ~reset;

endmodule
