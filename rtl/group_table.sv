module group_table
  import orthez_mcd_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,
  output logic          clear_done,
  input  logic          lookup_valid,
  output logic          lookup_ready,
  input  logic [43:0]   lookup_key,
  output logic          result_valid,
  output logic          result_hit,
  output logic          result_parity_error,
  output logic [10:0]   result_base,
  output logic [6:0]    result_count,
  output logic [4:0]    command_room,
  input  logic          command_reserve_valid,
  input  logic [4:0]    command_reserve_count,
  input  logic [1:0]    command_valid,
  input  logic [255:0]  command_data,
  input  logic          config_end_valid,
  input  logic [1:0]    config_end_status,
  input  logic          config_end_reserved,
  input  logic [4:0]    config_end_count,
  input  logic [15:0]   config_end_tag,
  output logic          reply_start,
  input  logic          reply_hold,
  output logic          reply_valid,
  input  logic          reply_ready,
  output reply_t        reply,
  output logic          member_write_valid,
  input  logic          member_write_ready,
  output logic [10:0]   member_write_index,
  output member_entry_t member_write_entry
);

  logic              clearing;
  logic [7:0]        clear_row;
  logic              read_request;
  logic [1:0][7:0]   read_row;
  logic              grant;
  logic [1:0]        engine_enable;
  logic [1:0]        engine_write;
  logic [1:0][7:0]   engine_row;
  logic [1:0][127:0] engine_write_data;
  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][7:0]   ram_row;
  logic [1:0][127:0] ram_write_data;
  logic [1:0][127:0] ram_read_data;
  table_slot_t       hand;
  logic              hand_valid;
  table_slot_t [1:0] stash;
  logic [1:0]        stash_valid;
  logic              packet_valid;
  logic [15:0]       packet_tag;
  logic [4:0]        packet_count;
  logic [1:0]        packet_status;
  logic              packet_reserved;
  logic              packet_done;
  logic              command_add;
  logic              command_delete;
  logic              command_member;
  logic              command_bad;
  logic              command_invert;
  logic [27:0]       command_group;
  logic [15:0]       command_pkey;
  logic [10:0]       command_base;
  logic [6:0]        command_count;
  logic [10:0]       member_index;
  logic [7:0]        member_flags;
  logic [23:0]       member_qp;
  logic              member_valid;
  logic              command_pop;
  logic              command_skip;

  table_clear u_clear (
    .clk        (clk),
    .reset      (reset),
    .clearing   (clearing),
    .row        (clear_row),
    .clear_done (clear_done)
  );

  cuckoo_lookup u_lookup (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .clear_done          (clear_done),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_key          (lookup_key),
    .read_request        (read_request),
    .read_row            (read_row),
    .read_data           (ram_read_data),
    .hand                (hand),
    .hand_valid          (hand_valid),
    .stash               (stash),
    .stash_valid         (stash_valid),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_parity_error (result_parity_error),
    .result_base         (result_base),
    .result_count        (result_count)
  );

  // The clear owns the macros after reset and a lookup owns them at its read edge. The insert engine has
  // every other edge.
  assign grant = clear_done && !read_request;

  insert_engine u_engine (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .grant              (grant),
    .ram_enable         (engine_enable),
    .ram_write          (engine_write),
    .ram_row            (engine_row),
    .ram_write_data     (engine_write_data),
    .ram_read_data      (ram_read_data),
    .hand               (hand),
    .hand_valid         (hand_valid),
    .stash              (stash),
    .stash_valid        (stash_valid),
    .packet_valid       (packet_valid),
    .packet_tag         (packet_tag),
    .packet_count       (packet_count),
    .packet_status      (packet_status),
    .packet_reserved    (packet_reserved),
    .packet_done        (packet_done),
    .command_add        (command_add),
    .command_delete     (command_delete),
    .command_member     (command_member),
    .command_bad        (command_bad),
    .command_invert     (command_invert),
    .command_group      (command_group),
    .command_pkey       (command_pkey),
    .command_base       (command_base),
    .command_count      (command_count),
    .member_index       (member_index),
    .member_flags       (member_flags),
    .member_qp          (member_qp),
    .member_valid       (member_valid),
    .command_pop        (command_pop),
    .command_skip       (command_skip),
    .reply_start        (reply_start),
    .reply_hold         (reply_hold),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply              (reply),
    .member_write_valid (member_write_valid),
    .member_write_ready (member_write_ready),
    .member_write_index (member_write_index),
    .member_write_entry (member_write_entry)
  );

  command_queue u_commands (
    .clk                   (clk),
    .reset                 (reset),
    .scan_enable           (scan_enable),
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
    .packet_valid          (packet_valid),
    .packet_tag            (packet_tag),
    .packet_count          (packet_count),
    .packet_status         (packet_status),
    .packet_reserved       (packet_reserved),
    .packet_done           (packet_done),
    .command_add           (command_add),
    .command_delete        (command_delete),
    .command_member        (command_member),
    .command_bad           (command_bad),
    .command_invert        (command_invert),
    .command_group         (command_group),
    .command_pkey          (command_pkey),
    .command_base          (command_base),
    .command_count         (command_count),
    .member_index          (member_index),
    .member_flags          (member_flags),
    .member_qp             (member_qp),
    .member_valid          (member_valid),
    .command_pop           (command_pop),
    .command_skip          (command_skip)
  );

  // Macro access: clear, then lookup read, then insert engine. The engine's write data is zero until its
  // first decision, which comes after the clear, so the clear writes zero rows with no select of its own.
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign ram_enable[w] = clearing || read_request || engine_enable[w];
    assign ram_write[w] = clearing || engine_write[w];
    assign ram_row[w] = clearing ? clear_row : read_request ? read_row[w] : engine_row[w];
    assign ram_write_data[w] = engine_write_data[w];

    cuckoo_ram u_way (
      .clk          (clk),
      .enable       (ram_enable[w]),
      .write_enable (ram_write[w]),
      .row          (ram_row[w]),
      .write_data   (ram_write_data[w]),
      .read_data    (ram_read_data[w])
    );
  end

endmodule
