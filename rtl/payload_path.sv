module payload_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         table_clear_done,
  input  logic         member_clear_done,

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

  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [43:0]  lookup_key,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic         result_parity_error,
  input  logic [10:0]  result_base,
  input  logic [6:0]   result_count,

  input  logic [4:0]   command_room,
  output logic         command_reserve_valid,
  output logic [4:0]   command_reserve_count,
  output logic [1:0]   command_valid,
  output logic [255:0] command_data,
  output logic         config_end_valid,
  output logic [1:0]   config_end_status,
  output logic         config_end_reserved,
  output logic [4:0]   config_end_count,
  output logic [15:0]  config_end_tag,

  input  logic         reply_start,
  output logic         reply_hold,
  output logic         record_valid,
  output orthez_mcd_pkg::packet_record_t record,
  input  logic         record_done,

  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  orthez_mcd_pkg::copy_descriptor_t descriptor,
  input  logic [255:0] counter_values,

  output logic [1:0]   count_replicated,
  output logic [1:0]   count_copies_sent,
  output logic [1:0]   count_drop_no_space,
  output logic [1:0]   count_drop_miss,
  output logic [1:0]   count_drop_malformed,
  output logic [1:0]   count_table_parity
);

  logic         ready;
  logic         port_clock;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic         in_user;
  logic         in_valid;

  logic [6:0]   segments_available;
  logic [5:0]   first_free_segment;
  logic         credit_available;
  logic         slot_free;
  logic [1:0]   slot_index;
  logic         admit_data;
  logic         take_credit;
  logic [4:0]   admit_need;
  logic [1:0]   packet_slot;
  logic         capture_header_valid;
  logic [159:0] capture_header;
  logic         qkey_valid;
  logic [31:0]  qkey;
  logic         source_qp_valid;
  logic [23:0]  source_qp;
  logic         immediate_valid;
  logic [31:0]  immediate;
  logic         final_valid;
  logic         final_good;
  logic [12:0]  final_length;
  logic         final_immediate;
  logic         final_solicited;
  logic         lookup_request_valid;
  logic [43:0]  lookup_request_key;
  logic         row_emit;
  logic [2:0]   row_shift;
  logic         data_row_valid;
  logic [7:0]   data_row_index;
  logic [5:0]   data_first_segment;
  logic         data_end_valid;
  logic [1:0]   data_end_flags;
  logic [4:0]   data_end_need;
  logic [1:0]   data_end_slot;
  logic         drop_malformed;
  logic         drop_no_space;

  logic         write_valid;
  logic [8:0]   write_row;
  logic [255:0] row_data;
  logic         writer_end_valid;
  logic [1:0]   writer_end_slot;
  logic         resolve_valid;
  logic [1:0]   resolve_slot;
  logic [6:0]   resolve_count;
  logic         resolve_malformed;
  logic         resolve_miss;
  logic         resolve_parity;

  logic [2:0][5:0] walk_segment;
  logic [2:0]   walk_written;
  logic [2:0]   walk_last;
  logic [2:0][3:0] walk_rows;
  logic [2:0][5:0] walk_link;
  logic [5:0]   next_segment;
  logic         next_written;
  logic         next_last;
  logic [3:0]   next_rows;
  logic [5:0]   final_segment;
  logic         final_ended;
  logic [1:0]   final_flags;
  logic         release_walk_valid;
  logic [5:0]   release_walk_segment;
  logic         release_final_valid;
  logic [5:0]   release_final_segment;
  logic         read_valid;
  logic [8:0]   read_row;
  logic         read_grant;
  logic [255:0] read_data;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic [127:0] beat_user;
  logic         copy_sent;

  // ingress port register; tready is low in reset and until both clears are done
  assign s_axis_tready = ready & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready <= table_clear_done & member_clear_done;
      in_valid <= s_axis_tvalid & ready;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .scan_enable (scan_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
  end

  header_unit u_header (
    .clk                   (clk),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .in_valid              (in_valid),
    .in_data               (in_data),
    .in_keep               (in_keep),
    .in_last               (in_last),
    .in_user               (in_user),
    .segments_available    (segments_available),
    .first_free_segment    (first_free_segment),
    .credit_available      (credit_available),
    .slot_free             (slot_free),
    .slot_index            (slot_index),
    .admit_data            (admit_data),
    .take_credit           (take_credit),
    .admit_need            (admit_need),
    .packet_slot           (packet_slot),
    .capture_header_valid  (capture_header_valid),
    .capture_header        (capture_header),
    .qkey_valid            (qkey_valid),
    .qkey                  (qkey),
    .source_qp_valid       (source_qp_valid),
    .source_qp             (source_qp),
    .immediate_valid       (immediate_valid),
    .immediate             (immediate),
    .final_valid           (final_valid),
    .final_good            (final_good),
    .final_length          (final_length),
    .final_immediate       (final_immediate),
    .final_solicited       (final_solicited),
    .lookup_request_valid  (lookup_request_valid),
    .lookup_request_key    (lookup_request_key),
    .row_emit              (row_emit),
    .row_shift             (row_shift),
    .data_row_valid        (data_row_valid),
    .data_row_index        (data_row_index),
    .data_first_segment    (data_first_segment),
    .data_end_valid        (data_end_valid),
    .data_end_flags        (data_end_flags),
    .data_end_need         (data_end_need),
    .data_end_slot         (data_end_slot),
    .command_room          (command_room),
    .command_reserve_valid (command_reserve_valid),
    .command_reserve_count (command_reserve_count),
    .command_valid         (command_valid),
    .config_end_valid      (config_end_valid),
    .config_end_status     (config_end_status),
    .config_end_reserved   (config_end_reserved),
    .config_end_count      (config_end_count),
    .config_end_tag        (config_end_tag),
    .drop_malformed        (drop_malformed),
    .drop_no_space         (drop_no_space)
  );

  packet_context u_context (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .slot_index           (slot_index),
    .slot_free            (slot_free),
    .capture_header_valid (capture_header_valid),
    .capture_header       (capture_header),
    .admit_data           (admit_data),
    .admit_first_segment  (first_free_segment),
    .packet_slot          (packet_slot),
    .qkey_valid           (qkey_valid),
    .qkey                 (qkey),
    .source_qp_valid      (source_qp_valid),
    .source_qp            (source_qp),
    .immediate_valid      (immediate_valid),
    .immediate            (immediate),
    .final_valid          (final_valid),
    .final_good           (final_good),
    .final_length         (final_length),
    .final_immediate      (final_immediate),
    .final_solicited      (final_solicited),
    .lookup_request_valid (lookup_request_valid),
    .lookup_request_key   (lookup_request_key),
    .writer_end_valid     (writer_end_valid),
    .writer_end_slot      (writer_end_slot),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_key           (lookup_key),
    .result_valid         (result_valid),
    .result_hit           (result_hit),
    .result_parity_error  (result_parity_error),
    .result_base          (result_base),
    .result_count         (result_count),
    .credit_available     (credit_available),
    .take_credit          (take_credit),
    .record_done          (record_done),
    .record_valid         (record_valid),
    .record               (record),
    .reply_start          (reply_start),
    .reply_hold           (reply_hold),
    .resolve_valid        (resolve_valid),
    .resolve_slot         (resolve_slot),
    .resolve_count        (resolve_count),
    .resolve_malformed    (resolve_malformed),
    .resolve_miss         (resolve_miss),
    .resolve_parity       (resolve_parity)
  );

  ingress_aligner u_aligner (
    .clk         (clk),
    .scan_enable (scan_enable),
    .beat_valid  (in_valid),
    .beat_data   (in_data),
    .row_load    (row_emit),
    .row_shift   (row_shift),
    .row_data    (row_data)
  );

  assign command_data = row_data;

  payload_buffer_manager u_manager (
    .clk                   (clk),
    .reset                 (reset),
    .segments_available    (segments_available),
    .first_free_segment    (first_free_segment),
    .admit_valid           (admit_data),
    .admit_need            (admit_need),
    .admit_slot            (slot_index),
    .row_valid             (data_row_valid),
    .row_index             (data_row_index),
    .row_first_segment     (data_first_segment),
    .row_slot              (data_end_slot),
    .end_valid             (data_end_valid),
    .end_flags             (data_end_flags),
    .end_need              (data_end_need),
    .end_slot              (data_end_slot),
    .write_valid           (write_valid),
    .write_row             (write_row),
    .writer_end_valid      (writer_end_valid),
    .writer_end_slot       (writer_end_slot),
    .resolve_valid         (resolve_valid),
    .resolve_slot          (resolve_slot),
    .resolve_count         (resolve_count),
    .walk_segment          (walk_segment),
    .walk_written          (walk_written),
    .walk_last             (walk_last),
    .walk_rows             (walk_rows),
    .walk_link             (walk_link),
    .next_segment          (next_segment),
    .next_written          (next_written),
    .next_last             (next_last),
    .next_rows             (next_rows),
    .final_segment         (final_segment),
    .final_ended           (final_ended),
    .final_flags           (final_flags),
    .release_walk_valid    (release_walk_valid),
    .release_walk_segment  (release_walk_segment),
    .release_final_valid   (release_final_valid),
    .release_final_segment (release_final_segment)
  );

  payload_buffer u_payload_buffer (
    .clk         (clk),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (row_data),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  copy_egress u_copy_egress (
    .clk                   (clk),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor            (descriptor),
    .counter_values        (counter_values),
    .walk_segment          (walk_segment),
    .walk_written          (walk_written),
    .walk_last             (walk_last),
    .walk_rows             (walk_rows),
    .walk_link             (walk_link),
    .next_segment          (next_segment),
    .next_written          (next_written),
    .next_last             (next_last),
    .next_rows             (next_rows),
    .final_segment         (final_segment),
    .final_ended           (final_ended),
    .final_flags           (final_flags),
    .release_walk_valid    (release_walk_valid),
    .release_walk_segment  (release_walk_segment),
    .release_final_valid   (release_final_valid),
    .release_final_segment (release_final_segment),
    .read_valid            (read_valid),
    .read_row              (read_row),
    .read_grant            (read_grant),
    .read_data             (read_data),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_data             (beat_data),
    .beat_keep             (beat_keep),
    .beat_last             (beat_last),
    .beat_user             (beat_user),
    .copy_sent             (copy_sent)
  );

  egress_slice u_egress_slice (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .in_valid      (beat_valid),
    .in_ready      (beat_ready),
    .in_data       (beat_data),
    .in_keep       (beat_keep),
    .in_last       (beat_last),
    .in_user       (beat_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // counter events, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      count_replicated <= '0;
      count_copies_sent <= '0;
      count_drop_no_space <= '0;
      count_drop_miss <= '0;
      count_drop_malformed <= '0;
      count_table_parity <= '0;
    end else begin
      count_replicated <= {1'b0, record_valid};
      count_copies_sent <= {1'b0, copy_sent};
      count_drop_no_space <= {1'b0, drop_no_space};
      count_drop_miss <= {1'b0, resolve_miss};
      count_drop_malformed <= {1'b0, drop_malformed} + {1'b0, resolve_malformed};
      count_table_parity <= {1'b0, resolve_parity};
    end
  end

endmodule
