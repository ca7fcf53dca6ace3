module orthez_mcd #(
  parameter int COPY_QUEUE_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [127:0] m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [63:0]  wqe_req_data,
  output logic         wqe_req_valid,
  input  logic         wqe_req_ready,

  input  logic [511:0] ft_in_data,
  input  logic [63:0]  ft_in_side,
  output logic [511:0] ft_out_data,
  output logic [63:0]  ft_out_side,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en
);

  import orthez_mcd_pkg::*;

  logic core_reset;
  logic fab_reset;

  // resets
  reset_synchronizer u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_synchronizer u_fab_reset (
    .clk     (fab_clk),
    .reset_n (fab_rst_n),
    .reset   (fab_reset)
  );

  // host write bus
  feedthrough #(
    .WIDTH (576)
  ) u_feedthrough (
    .clk      (core_clk),
    .in_data  ({ft_in_side, ft_in_data}),
    .out_data ({ft_out_side, ft_out_data})
  );

  logic         table_clear_done;
  logic         member_clear_done;
  logic         lookup_valid;
  logic         lookup_ready;
  logic [43:0]  lookup_key;
  logic         result_valid;
  logic         result_hit;
  logic         result_parity_error;
  logic [10:0]  result_base;
  logic [6:0]   result_count;
  logic [4:0]   command_room;
  logic         command_reserve_valid;
  logic [4:0]   command_reserve_count;
  logic [1:0]   command_valid;
  logic [255:0] command_data;
  logic         config_end_valid;
  logic [1:0]   config_end_status;
  logic         config_end_reserved;
  logic [4:0]   config_end_count;
  logic [15:0]  config_end_tag;
  logic         reply_start;
  logic         reply_hold;
  logic         reply_valid;
  logic         reply_ready;
  reply_t       reply;
  logic         member_write_valid;
  logic         member_write_ready;
  logic [10:0]  member_write_index;
  member_entry_t member_write_entry;
  logic         record_valid;
  packet_record_t record;
  logic         record_done;
  logic         descriptor_valid;
  logic         descriptor_ready;
  copy_descriptor_t descriptor;
  logic [255:0] counter_values;
  logic [1:0]   count_replicated;
  logic [1:0]   count_copies_sent;
  logic [1:0]   count_drop_no_space;
  logic [1:0]   count_drop_miss;
  logic [1:0]   count_drop_malformed;
  logic [1:0]   count_table_parity;

  // group table
  group_table u_table (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .clear_done            (table_clear_done),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_key            (lookup_key),
    .result_valid          (result_valid),
    .result_hit            (result_hit),
    .result_parity_error   (result_parity_error),
    .result_base           (result_base),
    .result_count          (result_count),
    .command_room          (command_room),
    .command_reserve_valid (command_reserve_valid),
    .command_reserve_count (command_reserve_count),
    .command_valid         (command_valid),
    .command_data          (command_data),
    .config_end_valid      (config_end_valid),
    .config_end_status     (config_end_status),
    .config_end_reserved   (config_end_reserved),
    .config_end_count      (config_end_count),
    .config_end_tag        (config_end_tag),
    .reply_start           (reply_start),
    .reply_hold            (reply_hold),
    .reply_valid           (reply_valid),
    .reply_ready           (reply_ready),
    .reply                 (reply),
    .member_write_valid    (member_write_valid),
    .member_write_ready    (member_write_ready),
    .member_write_index    (member_write_index),
    .member_write_entry    (member_write_entry)
  );

  // ingress, payload buffer and copy egress
  payload_path u_payload_path (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .table_clear_done      (table_clear_done),
    .member_clear_done     (member_clear_done),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tkeep          (s_axis_tkeep),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tkeep          (m_axis_tkeep),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_key            (lookup_key),
    .result_valid          (result_valid),
    .result_hit            (result_hit),
    .result_parity_error   (result_parity_error),
    .result_base           (result_base),
    .result_count          (result_count),
    .command_room          (command_room),
    .command_reserve_valid (command_reserve_valid),
    .command_reserve_count (command_reserve_count),
    .command_valid         (command_valid),
    .command_data          (command_data),
    .config_end_valid      (config_end_valid),
    .config_end_status     (config_end_status),
    .config_end_reserved   (config_end_reserved),
    .config_end_count      (config_end_count),
    .config_end_tag        (config_end_tag),
    .reply_start           (reply_start),
    .reply_hold            (reply_hold),
    .record_valid          (record_valid),
    .record                (record),
    .record_done           (record_done),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor            (descriptor),
    .counter_values        (counter_values),
    .count_replicated      (count_replicated),
    .count_copies_sent     (count_copies_sent),
    .count_drop_no_space   (count_drop_no_space),
    .count_drop_miss       (count_drop_miss),
    .count_drop_malformed  (count_drop_malformed),
    .count_table_parity    (count_table_parity)
  );

  // member list, copy queue and wqe requests
  replication #(
    .COPY_QUEUE_DEPTH (COPY_QUEUE_DEPTH)
  ) u_replication (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .fab_clk              (fab_clk),
    .fab_reset            (fab_reset),
    .member_clear_done    (member_clear_done),
    .record_valid         (record_valid),
    .record               (record),
    .record_done          (record_done),
    .reply_valid          (reply_valid),
    .reply_ready          (reply_ready),
    .reply                (reply),
    .member_write_valid   (member_write_valid),
    .member_write_ready   (member_write_ready),
    .member_write_index   (member_write_index),
    .member_write_entry   (member_write_entry),
    .descriptor_valid     (descriptor_valid),
    .descriptor_ready     (descriptor_ready),
    .descriptor           (descriptor),
    .count_replicated     (count_replicated),
    .count_copies_sent    (count_copies_sent),
    .count_drop_no_space  (count_drop_no_space),
    .count_drop_miss      (count_drop_miss),
    .count_drop_malformed (count_drop_malformed),
    .count_table_parity   (count_table_parity),
    .counter_values       (counter_values),
    .wqe_req_data         (wqe_req_data),
    .wqe_req_valid        (wqe_req_valid),
    .wqe_req_ready        (wqe_req_ready)
  );

  // scan chains are stitched by the flow, which drives these ports and reads scan_in
  assign scan_out = '0;

endmodule
