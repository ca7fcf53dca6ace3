module command_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  output logic [4:0]   command_room,
  input  logic         command_reserve_valid,
  input  logic [4:0]   command_reserve_count,
  input  logic [1:0]   command_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] command_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         config_end_valid,
  input  logic [1:0]   config_end_status,
  input  logic         config_end_reserved,
  input  logic [4:0]   config_end_count,
  input  logic [15:0]  config_end_tag,
  output logic         packet_valid,
  output logic [15:0]  packet_tag,
  output logic [4:0]   packet_count,
  output logic [1:0]   packet_status,
  output logic         packet_reserved,
  input  logic         packet_done,
  output logic         command_add,
  output logic         command_delete,
  output logic         command_member,
  output logic         command_bad,
  output logic         command_invert,
  output logic [27:0]  command_group,
  output logic [15:0]  command_pkey,
  output logic [10:0]  command_base,
  output logic [6:0]   command_count,
  output logic [10:0]  member_index,
  output logic [7:0]   member_flags,
  output logic [23:0]  member_qp,
  output logic         member_valid,
  input  logic         command_pop,
  input  logic         command_skip
);

  // An entry keeps only the command bits that the insert engine uses, decoded at the write: bytes 4 to 12
  // serve both layouts, and the range checks of an add are done once here.
  typedef struct packed {
    logic        is_add;
    logic        is_delete;
    logic        is_member;
    logic        bad;
    logic        invert;
    logic [27:0] group;
    logic [15:0] pkey;
    logic [15:0] word;
    logic [6:0]  count;
  } command_entry_t;

  // command byte k is in bits [8k+7:8k], fields most significant byte first
  function automatic command_entry_t decode(input logic [7:0] opcode, input logic invert, input logic [27:0] group,
                                            input logic [15:0] pkey, input logic [15:0] word, input logic [7:0] number);
    command_entry_t entry;
    logic [16:0] end_index;
    end_index = {1'b0, word} + {9'd0, number};
    entry.is_add = opcode == 8'h01;
    entry.is_delete = opcode == 8'h02;
    entry.is_member = opcode == 8'h03;
    entry.bad = opcode > 8'h03 || (entry.is_add && (number > 8'd64 || end_index > 17'd2048));
    entry.invert = invert;
    entry.group = group;
    entry.pkey = pkey;
    entry.word = word;
    entry.count = number[6:0];
    return entry;
  endfunction

  command_entry_t [1:0]  incoming;
  command_entry_t [15:0] entry;
  command_entry_t        first_command;
  command_entry_t        even_data;
  command_entry_t        odd_data;
  logic [15:0]           entry_write;
  logic [15:0]           entry_clk;
  logic [3:0]            write_position;
  logic [3:0]            read_position;
  logic [1:0]            written;
  logic [4:0]            freed;
  logic [4:0]            reserved;
  command_entry_t        head;
  logic [15:0]           packet_tags [4];
  logic [4:0]            packet_counts [4];
  logic [1:0]            packet_statuses [4];
  logic [3:0]            packet_reservations;
  logic [1:0]            packet_write;
  logic [1:0]            packet_read;
  logic [2:0]            packet_used;

  // decode both halves
  for (genvar i = 0; i < 2; i++) begin : g_decode
    localparam int B = 128 * i;

    assign incoming[i] = decode(command_data[B +: 8],
                                command_data[B + 8],
                                {command_data[B + 32 +: 4], command_data[B + 40 +: 8], command_data[B + 48 +: 8], command_data[B + 56 +: 8]},
                                {command_data[B + 64 +: 8], command_data[B + 72 +: 8]},
                                {command_data[B + 80 +: 8], command_data[B + 88 +: 8]},
                                command_data[B + 96 +: 8]);
  end

  // Two commands of one cycle go to neighbouring entries, one even and one odd, so each half of the
  // queue needs a single data mux.
  assign first_command = command_valid[0] ? incoming[0] : incoming[1];
  assign even_data = write_position[0] ? incoming[1] : first_command;
  assign odd_data = write_position[0] ? first_command : incoming[1];
  assign written = {1'b0, command_valid[0]} + {1'b0, command_valid[1]};

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic first_here;
    logic second_here;

    assign first_here = command_valid != 2'b00 && write_position == 4'(e);
    assign second_here = command_valid == 2'b11 && write_position + 4'd1 == 4'(e);
    assign entry_write[e] = first_here || second_here;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk[e])
    );

    command_entry_t value;

    always_ff @(posedge entry_clk[e]) begin
      value <= e % 2 == 0 ? even_data : odd_data;
    end

    assign entry[e] = value;
  end

  // Commands are written in stream order. A packet that reserved entries writes exactly its count, padded
  // out when it ends early, so the position needs no correction at its end, where the next packet's first
  // commands may already be arriving.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_position <= 4'd0;
    end else begin
      write_position <= write_position + {2'd0, written};
    end
  end

  // room, free entries less reservations
  assign freed = command_pop ? 5'd1 : command_skip ? packet_count : 5'd0;
  assign reserved = command_reserve_valid ? command_reserve_count : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_room <= 5'd16;
      read_position <= 4'd0;
    end else begin
      command_room <= command_room + freed - reserved;
      read_position <= read_position + freed[3:0];
    end
  end

  // head command
  assign head = entry[read_position];
  assign command_add = head.is_add;
  assign command_delete = head.is_delete;
  assign command_member = head.is_member;
  assign command_bad = head.bad;
  assign command_invert = head.invert;
  assign command_group = head.group;
  assign command_pkey = head.pkey;
  assign command_base = head.word[10:0];
  assign command_count = head.count;
  assign member_index = head.group[26:16];
  assign member_flags = head.pkey[15:8];
  assign member_qp = {head.pkey[7:0], head.word};
  assign member_valid = head.count[0];

  // Ended packets wait here in order for the insert engine. Each holds a packet-queue record until its
  // reply has passed, so no more than four are ever waiting.
  always_ff @(posedge clk) begin
    if (config_end_valid) begin
      packet_tags[packet_write] <= config_end_tag;
      packet_counts[packet_write] <= config_end_count;
      packet_statuses[packet_write] <= config_end_status;
      packet_reservations[packet_write] <= config_end_reserved;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_write <= 2'd0;
      packet_read <= 2'd0;
      packet_used <= 3'd0;
    end else begin
      packet_write <= packet_write + {1'b0, config_end_valid};
      packet_read <= packet_read + {1'b0, packet_done};
      packet_used <= packet_used + {2'd0, config_end_valid} - {2'd0, packet_done};
    end
  end

  assign packet_valid = packet_used != 3'd0;
  assign packet_tag = packet_tags[packet_read];
  assign packet_count = packet_counts[packet_read];
  assign packet_status = packet_statuses[packet_read];
  assign packet_reserved = packet_reservations[packet_read];

endmodule
