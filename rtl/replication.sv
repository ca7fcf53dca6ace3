module replication
  import orthez_mcd_pkg::*;
#(
  parameter int COPY_QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             fab_clk,
  input  logic             fab_reset,
  output logic             member_clear_done,
  input  logic             record_valid,
  input  packet_record_t   record,
  output logic             record_done,
  input  logic             reply_valid,
  output logic             reply_ready,
  input  reply_t           reply,
  input  logic             member_write_valid,
  output logic             member_write_ready,
  input  logic [10:0]      member_write_index,
  input  member_entry_t    member_write_entry,
  output logic             descriptor_valid,
  input  logic             descriptor_ready,
  output copy_descriptor_t descriptor,
  input  logic [1:0]       count_replicated,
  input  logic [1:0]       count_copies_sent,
  input  logic [1:0]       count_drop_no_space,
  input  logic [1:0]       count_drop_miss,
  input  logic [1:0]       count_drop_malformed,
  input  logic [1:0]       count_table_parity,
  output logic [255:0]     counter_values,
  output logic [63:0]      wqe_req_data,
  output logic             wqe_req_valid,
  input  logic             wqe_req_ready
);

  localparam int COUNT_BITS = $clog2(COPY_QUEUE_DEPTH + 1);

  logic [7:0]            read_select;
  logic [10:0]           read_index;
  logic [23:0]           read_qp;
  logic [7:0]            read_user_flags;
  logic                  read_good;
  logic [7:0]            read_lane;
  logic [COUNT_BITS-1:0] queue_count;
  logic                  descriptor_write;
  copy_descriptor_t      new_descriptor;
  logic [7:0]            lane_full;
  logic                  request_push;
  logic [45:0]           request;
  logic                  void_copy;
  logic                  fifo_hold;
  logic [3:0]            fifo_used;
  logic                  fifo_write;
  logic [45:0]           fifo_data;
  logic [3:0]            wqe_lost;
  logic                  fifo_read_valid;
  logic [45:0]           fifo_read_data;
  logic                  fifo_read_take;

  fanout_expander #(
    .COPY_QUEUE_DEPTH (COPY_QUEUE_DEPTH)
  ) u_fanout_expander (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .record_valid         (record_valid),
    .record               (record),
    .reply_valid          (reply_valid),
    .reply_ready          (reply_ready),
    .reply                (reply),
    .record_done          (record_done),
    .read_select          (read_select),
    .read_index           (read_index),
    .read_qp              (read_qp),
    .read_user_flags      (read_user_flags),
    .read_good            (read_good),
    .read_lane            (read_lane),
    .queue_count          (queue_count),
    .descriptor_write     (descriptor_write),
    .descriptor           (new_descriptor),
    .lane_full            (lane_full),
    .request_push         (request_push),
    .request              (request),
    .void_copy            (void_copy)
  );

  member_list u_member_list (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .clear_done      (member_clear_done),
    .read_select     (read_select),
    .read_index      (read_index),
    .read_qp         (read_qp),
    .read_user_flags (read_user_flags),
    .read_good       (read_good),
    .read_lane       (read_lane),
    .write_valid     (member_write_valid),
    .write_ready     (member_write_ready),
    .write_index     (member_write_index),
    .write_entry     (member_write_entry)
  );

  copy_queue #(
    .DEPTH (COPY_QUEUE_DEPTH)
  ) u_copy_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .write_valid      (descriptor_write),
    .write_descriptor (new_descriptor),
    .count            (queue_count),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor       (descriptor)
  );

  wqe_queue u_wqe_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .push_valid   (request_push),
    .push_request (request),
    .lane_full    (lane_full),
    .fifo_hold    (fifo_hold),
    .fifo_used    (fifo_used),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_data)
  );

  wqe_fifo u_wqe_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .write_valid (fifo_write),
    .write_data  (fifo_data),
    .write_hold  (fifo_hold),
    .write_used  (fifo_used),
    .lost        (wqe_lost),
    .fab_clk     (fab_clk),
    .fab_reset   (fab_reset),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_take   (fifo_read_take)
  );

  wqe_port u_wqe_port (
    .fab_clk       (fab_clk),
    .fab_reset     (fab_reset),
    .scan_enable   (scan_enable),
    .request_valid (fifo_read_valid),
    .request       (fifo_read_data),
    .request_take  (fifo_read_take),
    .wqe_req_data  (wqe_req_data),
    .wqe_req_valid (wqe_req_valid),
    .wqe_req_ready (wqe_req_ready)
  );

  counters u_counters (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .replicated     (count_replicated),
    .copies_sent    (count_copies_sent),
    .drop_no_space  (count_drop_no_space),
    .drop_miss      (count_drop_miss),
    .drop_malformed (count_drop_malformed),
    .void_copy      (void_copy),
    .table_parity   (count_table_parity),
    .wqe_lost       (wqe_lost),
    .values         (counter_values)
  );

endmodule
