`timescale 1ns/1ps

module orthez_mcd_tb;

  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         fab_clk = 0;
  logic         fab_rst_n = 1;
  logic [255:0] s_axis_tdata = 0;
  logic [31:0]  s_axis_tkeep = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tuser = 0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1;
  logic [63:0]  wqe_req_data;
  logic         wqe_req_valid;
  logic         wqe_req_ready = 1;
  logic [511:0] ft_in_data = 0;
  logic [63:0]  ft_in_side = 0;
  logic [511:0] ft_out_data;
  logic [63:0]  ft_out_side;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
  logic         scan_en = 0;

  orthez_mcd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .wqe_req_data  (wqe_req_data),
    .wqe_req_valid (wqe_req_valid),
    .wqe_req_ready (wqe_req_ready),
    .ft_in_data    (ft_in_data),
    .ft_in_side    (ft_in_side),
    .ft_out_data   (ft_out_data),
    .ft_out_side   (ft_out_side),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en)
  );

  reference_model model ();

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  string test_name;
  real core_period = 0.909;
  real core_high;
  longint core_cycle = 0;
  int errors = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    #0.23;
    forever begin
      #0.5 fab_clk = 1;
      #0.5 fab_clk = 0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: cycle %0d (%0t ps): %s", core_cycle, $time, text);
    $error("orthez_mcd bench check failed");
    $finish;
  endfunction

  // watchdog
  longint watchdog_cycles = 60000;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    end
  end

  // ingress jobs
  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    byte unsigned data[$];
    bit tuser;
    bit paced;
    int idle_percent;
    int first_gap;
  } job_t;

  job_t jobs[$];
  job_t job;
  bit job_active = 0;
  int beat_index;
  int beat_count;
  int model_index;
  int packets_taken = 0;

  // paced packets started at the first cycle of sure room, by the limit that held them one cycle before
  int paced_on_records = 0;
  int paced_on_segments = 0;

  // keys and members touched by configuration packets that have not been answered
  int busy_keys[bit [43:0]];
  int busy_members[int];

  // reset state
  bit powered_up = 0;
  bit core_reset_seen = 0;
  bit fab_reset_seen = 0;
  bit ingress_ready_seen = 0;
  int clear_edges = 0;
  int max_clear_edges = 0;
  bit packet_since_reset = 0;
  int fab_edges_since_release = 0;
  int fab_edges_since_core_reset = 100;
  bit wqe_held_through_reset = 0;
  bit [63:0] wqe_held_data;
  int fab_port_lost = 0;

  // egress state
  bit egress_waiting = 0;
  logic [255:0] egress_data;
  logic [31:0] egress_keep;
  logic egress_last;
  logic [127:0] egress_user;
  int egress_ready_mode = READY_HIGH;
  int egress_ready_percent = 100;
  int egress_gap_cycles = 0;
  longint egress_gap_log[$];
  bit log_gaps = 0;
  bit first_beat_at_rise = 0;

  // wqe state
  bit wqe_waiting = 0;
  logic [63:0] wqe_data_held;
  int wqe_ready_mode = READY_HIGH;
  int wqe_ready_percent = 100;
  int wqe_taken_count = 0;

  // feedthrough history, newest first
  logic [575:0] ft_history [3];
  int ft_edges = 0;

  initial begin
    ft_history[0] = 0;
    ft_history[1] = 0;
    ft_history[2] = 0;
  end

  function automatic logic [575:0] random_wide();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // core clock domain: checks first, then drives
  always @(posedge core_clk) begin
    core_cycle++;
    check_feedthrough();
    if (core_reset_seen) begin
      check_reset_ports();
      monitor_egress();
      drive_ingress();
    end
    drive_egress_ready();
  end

  task automatic check_feedthrough();
    if (ft_edges >= 2 && {ft_out_data, ft_out_side} !== ft_history[2]) begin
      fail($sformatf("feedthrough: ft_out is not ft_in of two cycles before (first differing bit %0d)",
                     first_difference({ft_out_data, ft_out_side}, ft_history[2])));
    end
    ft_history[2] = ft_history[1];
    ft_history[1] = ft_history[0];
    ft_history[0] = random_wide();
    {ft_in_data, ft_in_side} <= ft_history[0];
    scan_in <= $urandom;
    ft_edges++;
  endtask

  function automatic int first_difference(input logic [575:0] a, input logic [575:0] b);
    for (int i = 0; i < 576; i++) begin
      if (a[i] !== b[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_reset_ports();
    if (!core_rst_n) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("core reset: s_axis_tready %b m_axis_tvalid %b while core_rst_n is low", s_axis_tready,
                       m_axis_tvalid));
      end
      return;
    end
    if (!ingress_ready_seen) begin
      clear_edges++;
      if (s_axis_tready === 1'b1) begin
        ingress_ready_seen = 1;
        first_beat_at_rise = s_axis_tvalid;
        if (clear_edges - 1 > max_clear_edges) begin
          max_clear_edges = clear_edges - 1;
        end
      end else if (clear_edges > 264) begin
        fail("core reset: s_axis_tready has not risen 264 core_clk edges after core_rst_n rose");
      end
    end else if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low outside reset and table clear");
    end
    if (!packet_since_reset && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid high after core reset before any packet was taken");
    end
  endtask

  task automatic monitor_egress();
    if (!core_rst_n) begin
      egress_waiting = 0;
      return;
    end
    if (egress_waiting) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end else if (m_axis_tdata !== egress_data || m_axis_tkeep !== egress_keep || m_axis_tlast !== egress_last
                   || m_axis_tuser !== egress_user) begin
        fail("m_axis beat changed before it was taken");
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      model.egress_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, core_cycle);
    end
    if (m_axis_tvalid !== 1'b1 && log_gaps) begin
      egress_gap_log.push_back(core_cycle);
    end
    egress_waiting = m_axis_tvalid === 1'b1 && !m_axis_tready;
    egress_data = m_axis_tdata;
    egress_keep = m_axis_tkeep;
    egress_last = m_axis_tlast;
    egress_user = m_axis_tuser;
  endtask

  task automatic drive_egress_ready();
    case (egress_ready_mode)
      READY_HIGH: m_axis_tready <= 1;
      READY_LOW: m_axis_tready <= 0;
      default: m_axis_tready <= ($urandom_range(99) < egress_ready_percent);
    endcase
  endtask

  task automatic drive_ingress();
    if (!core_rst_n) begin
      return;
    end

    // the beat presented in the last cycle
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (beat_index == 0) begin
        model_index = model.ingress_packet(job.data, job.tuser, core_cycle);
        packets_taken++;
        packet_since_reset = 1;
      end
      if (beat_index == beat_count - 1) begin
        model.packet_last(model_index, core_cycle);
        job_active = 0;
      end
      beat_index++;
    end

    // the next beat
    if (!job_active && jobs.size() > 0) begin
      int need = model.segments_needed(jobs[0].data);
      if (!jobs[0].paced || model.room(need, core_cycle + 1)) begin
        if (jobs[0].paced && !model.room(need, core_cycle)) begin
          if (model.room(0, core_cycle)) begin
            paced_on_segments++;
          end else begin
            paced_on_records++;
          end
        end
        job = jobs.pop_front();
        job_active = 1;
        beat_index = 0;
        beat_count = (job.data.size() + 31) / 32;
      end
    end
    if (job_active && beat_index == 1 && job.first_gap > 0) begin
      job.first_gap--;
      drive_idle();
    end else if (job_active && !(beat_index > 0 && $urandom_range(99) < job.idle_percent)) begin
      logic [255:0] beat = random_beat();
      logic [31:0] keep = 0;
      for (int i = 0; i < 32; i++) begin
        if (32 * beat_index + i < job.data.size()) begin
          beat[8 * i +: 8] = job.data[32 * beat_index + i];
          keep[i] = 1;
        end
      end
      s_axis_tdata <= beat;
      s_axis_tkeep <= keep;
      s_axis_tlast <= (beat_index == beat_count - 1);
      s_axis_tuser <= (beat_index == beat_count - 1) ? job.tuser : 1'($urandom);
      s_axis_tvalid <= 1;
    end else begin
      drive_idle();
    end
  endtask

  task automatic drive_idle();
    s_axis_tdata <= random_beat();
    s_axis_tkeep <= $urandom;
    s_axis_tlast <= 1'($urandom);
    s_axis_tuser <= 1'($urandom);
    s_axis_tvalid <= 0;
  endtask

  // fabric clock domain
  always @(posedge fab_clk) begin
    if (fab_edges_since_core_reset < 100) begin
      fab_edges_since_core_reset++;
      if (fab_edges_since_core_reset == 6) begin
        model.end_stale_window();
      end
    end
    if (fab_reset_seen) begin
      monitor_wqe();
    end
    case (wqe_ready_mode)
      READY_HIGH: wqe_req_ready <= 1;
      READY_LOW: wqe_req_ready <= 0;
      default: wqe_req_ready <= ($urandom_range(99) < wqe_ready_percent);
    endcase
  end

  task automatic monitor_wqe();
    if (!fab_rst_n) begin
      wqe_waiting = 0;
      fab_edges_since_release = 0;
      if (wqe_req_valid !== 1'b0) begin
        fail("fabric reset: wqe_req_valid high while fab_rst_n is low");
      end
      return;
    end
    if (fab_edges_since_release < 1000) begin
      fab_edges_since_release++;
    end
    if (fab_edges_since_release <= 3 && wqe_req_valid !== 1'b0) begin
      fail($sformatf("fabric reset: wqe_req_valid high at fab_clk edge %0d after fab_rst_n rose", fab_edges_since_release - 1));
    end
    if (wqe_waiting) begin
      if (wqe_req_valid !== 1'b1) begin
        fail("wqe_req_valid fell before its request was taken");
      end else if (wqe_req_data !== wqe_data_held) begin
        fail($sformatf("wqe_req_data changed from 0x%016h to 0x%016h before it was taken", wqe_data_held, wqe_req_data));
      end
    end
    if (wqe_req_valid === 1'b1 && wqe_req_ready) begin
      wqe_taken_count++;
      if (wqe_held_through_reset && wqe_req_data === wqe_held_data) begin
        wqe_held_through_reset = 0;
      end else begin
        model.wqe_taken(wqe_req_data, fab_edges_since_core_reset < 6, core_cycle);
      end
    end
    wqe_waiting = wqe_req_valid === 1'b1 && !wqe_req_ready;
    wqe_data_held = wqe_req_data;
  endtask

  // asynchronous reset responses
  always @(negedge core_rst_n) begin
    core_reset_seen = 1;
    ingress_ready_seen = 0;
    clear_edges = 0;
    packet_since_reset = 0;
    job_active = 0;
    s_axis_tvalid = 0;
    egress_waiting = 0;
    model.core_reset();
    if (wqe_req_valid === 1'b1 && powered_up && fab_rst_n) begin
      wqe_held_through_reset = 1;
      wqe_held_data = wqe_req_data;
      model.wqe_check_held(wqe_req_data);
    end
    jobs.delete();
    busy_keys.delete();
    busy_members.delete();
    fab_edges_since_core_reset = 0;
    #0.05;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("core reset: s_axis_tready %b m_axis_tvalid %b in the cycle core_rst_n fell", s_axis_tready,
                     m_axis_tvalid));
    end
  end

  always @(negedge fab_rst_n) begin
    fab_reset_seen = 1;
    if (wqe_req_valid === 1'b1 && powered_up) begin
      fab_port_lost++;
    end
    wqe_waiting = 0;
    #0.05;
    if (wqe_req_valid !== 1'b0) begin
      fail("fabric reset: wqe_req_valid still high in the cycle fab_rst_n fell");
    end
  end

  // reset pulses, asserted and released away from the clock edges
  task automatic fab_reset_pulse(input int cycles);
    @(posedge fab_clk);
    #0.3;
    fab_rst_n = 0;
    repeat (cycles) @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1;
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(0.1 + 0.001 * $urandom_range(600));
    core_rst_n = 0;
    #0.06;
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
  endtask

  task automatic wait_ingress_ready();
    while (!ingress_ready_seen) begin
      @(posedge core_clk);
    end
  endtask

  // packet building
  typedef struct {
    int ihl;
    bit [43:0] key;
    int opcode;
    int pad;
    int length;
    bit solicited;
    bit [23:0] dest_qp;
    int version;
    int protocol;
    int udp_port;
    bit [31:0] address;
    int total_adjust;
    int send_adjust;
  } data_options_t;

  bit [15:0] next_id = 16'h0100;

  function automatic bit [31:0] group_address(input bit [43:0] key);
    return {4'he, key[43:16]};
  endfunction

  function automatic data_options_t data_options(input bit [43:0] key, input int length);
    data_options_t o;
    o.ihl = 5;
    o.key = key;
    o.opcode = 8'h64;
    o.pad = 0;
    o.length = length;
    o.solicited = $urandom;
    o.dest_qp = 24'hffffff;
    o.version = 4;
    o.protocol = 17;
    o.udp_port = 4791;
    o.address = group_address(key);
    o.total_adjust = 0;
    o.send_adjust = 0;
    return o;
  endfunction

  function automatic void put16(inout byte unsigned data[$], input int at, input int value);
    data[at] = value >> 8;
    data[at + 1] = value;
  endfunction

  function automatic void build_data(input data_options_t o, output byte unsigned data[$]);
    int header_length = 4 * o.ihl;
    int immediate = (o.opcode == 8'h65);
    int total_length = header_length + 28 + 4 * immediate + o.length + o.pad + 4 + o.total_adjust;
    int sent = total_length + o.send_adjust;
    data.delete();
    for (int i = 0; i < sent || i < header_length + 32; i++) begin
      data.push_back($urandom);
    end
    data[0] = {o.version[3:0], o.ihl[3:0]};
    put16(data, 2, total_length);
    put16(data, 4, next_id);
    next_id++;
    data[6] = 8'h40;
    data[7] = 0;
    data[8] = 64;
    data[9] = o.protocol;
    {data[16], data[17], data[18], data[19]} = o.address;
    put16(data, header_length + 2, o.udp_port);
    put16(data, header_length + 4, total_length - header_length);
    data[header_length + 8] = o.opcode;
    data[header_length + 9] = {o.solicited, 1'($urandom), o.pad[1:0], 4'h0};
    put16(data, header_length + 10, o.key[15:0]);
    data[header_length + 12] = 0;
    {data[header_length + 13], data[header_length + 14], data[header_length + 15]} = o.dest_qp;
    while (data.size() > sent && data.size() > 0) begin
      void'(data.pop_back());
    end
  endfunction

  function automatic bit [127:0] command_add(input bit [43:0] key, input int base, input int count, input bit bad);
    bit [127:0] c = 0;
    c[7:0] = 8'h01;
    c[15:8] = bad;
    {c[39:32], c[47:40], c[55:48], c[63:56]} = group_address(key);
    {c[71:64], c[79:72]} = key[15:0];
    {c[87:80], c[95:88]} = base;
    c[103:96] = count;
    return c;
  endfunction

  function automatic bit [127:0] command_delete(input bit [43:0] key);
    bit [127:0] c = 0;
    c[7:0] = 8'h02;
    {c[39:32], c[47:40], c[55:48], c[63:56]} = group_address(key);
    {c[71:64], c[79:72]} = key[15:0];
    return c;
  endfunction

  function automatic bit [127:0] command_member(input int index, input bit [23:0] qp, input bit [7:0] flags,
                                                input bit valid, input bit bad);
    bit [127:0] c = 0;
    c[7:0] = 8'h03;
    c[15:8] = bad;
    {c[39:32], c[47:40]} = index;
    c[71:64] = flags;
    {c[79:72], c[87:80], c[95:88]} = qp;
    c[103:96] = valid;
    return c;
  endfunction

  function automatic void build_config(input bit [127:0] commands[$], input int ihl, input int total_adjust,
                                       input int send_adjust, input bit [31:0] address, output byte unsigned data[$],
                                       output bit [15:0] tag);
    int header_length = 4 * ihl;
    int total_length = header_length + 8 + 16 * commands.size() + total_adjust;
    int sent = total_length + send_adjust;
    data.delete();
    for (int i = 0; i < header_length + 8; i++) begin
      data.push_back($urandom);
    end
    foreach (commands[i]) begin
      for (int j = 0; j < 16; j++) begin
        data.push_back(commands[i][8 * j +: 8]);
      end
    end
    while (data.size() < sent) begin
      data.push_back($urandom);
    end
    while (data.size() > sent) begin
      void'(data.pop_back());
    end
    data[0] = {4'h4, ihl[3:0]};
    put16(data, 2, total_length);
    tag = next_id;
    put16(data, 4, next_id);
    next_id++;
    data[6] = 8'h40;
    data[8] = 64;
    data[9] = 17;
    {data[16], data[17], data[18], data[19]} = address;
    put16(data, header_length + 2, 4792);
    put16(data, header_length + 4, total_length - header_length);
  endfunction

  task automatic push_job(input byte unsigned data[$], input bit tuser, input bit paced, input int idle_percent,
                          input int first_gap = 0);
    job_t j;
    j.data = data;
    j.tuser = tuser;
    j.paced = paced;
    j.idle_percent = idle_percent;
    j.first_gap = first_gap;
    jobs.push_back(j);
  endtask

  task automatic send_data(input data_options_t o, input bit tuser = 0, input bit paced = 1, input int idle_percent = 0);
    byte unsigned data[$];
    build_data(o, data);
    push_job(data, tuser, paced, idle_percent);
  endtask

  task automatic mark_busy(input bit [127:0] commands[$], input int delta);
    foreach (commands[i]) begin
      bit [43:0] key = {commands[i][35:32], commands[i][47:40], commands[i][55:48], commands[i][63:56],
                        commands[i][71:64], commands[i][79:72]};
      int member = {commands[i][39:32], commands[i][47:40]};
      if (commands[i][7:0] == 8'h01 || commands[i][7:0] == 8'h02) begin
        busy_keys[key] = (busy_keys.exists(key) ? busy_keys[key] : 0) + delta;
      end
      if (commands[i][7:0] == 8'h03) begin
        busy_members[member] = (busy_members.exists(member) ? busy_members[member] : 0) + delta;
      end
    end
  endtask

  function automatic bit group_quiet(input bit [43:0] key);
    if (busy_keys.exists(key) && busy_keys[key] > 0) begin
      return 0;
    end
    if (model.groups.exists(key)) begin
      for (int i = 0; i < model.groups[key].count; i++) begin
        int member = model.groups[key].base + i;
        if (busy_members.exists(member) && busy_members[member] > 0) begin
          return 0;
        end
      end
    end
    return model.group_steady(key);
  endfunction

  // send one configuration packet and wait for its reply; a packet refused for a full command queue is sent again
  task automatic configure(input bit [127:0] commands[$], input int ihl = 5);
    byte unsigned data[$];
    bit [15:0] tag;
    int attempts = 0;
    mark_busy(commands, 1);
    do begin
      build_config(commands, ihl, 0, 0, 32'he000_0001, data, tag);
      push_job(data, 0, 1, 0);
      wait_reply(tag);
      attempts++;
    end while (model.last_reply_packet_status == 3 && attempts < 8);
    if (model.last_reply_packet_status != 0) begin
      fail($sformatf("configuration packet refused with packet status %0d", model.last_reply_packet_status));
    end
    mark_busy(commands, -1);
  endtask

  task automatic wait_reply(input bit [15:0] tag);
    longint start = core_cycle;
    while (!model.reply_seen_for(tag)) begin
      @(posedge core_clk);
      if (core_cycle - start > 40000) begin
        fail($sformatf("no reply to configuration packet id 0x%04h", tag));
      end
    end
  endtask

  task automatic read_counters();
    bit [127:0] none[$];
    configure(none);
  endtask

  // A packet without commands into a block with no work in hand waits for nothing, so its reply leaves a fixed
  // time after its last beat.
  localparam int REPLY_CYCLES = 12;

  task automatic timed_reply(input int idle_cycles);
    wait_quiet();
    wait_cycles(idle_cycles);
    read_counters();
    if (model.last_reply_wait > REPLY_CYCLES) begin
      fail($sformatf("reply %0d core cycles after the last beat of a packet without commands into an idle block, bound %0d",
                     model.last_reply_wait, REPLY_CYCLES));
    end
  endtask

  // member entries with qps spread over the eight lanes
  task automatic write_members(input int first, input int count, input bit [23:0] qp_base = 24'h000100);
    bit [127:0] commands[$];
    for (int i = first; i < first + count; i++) begin
      bit [23:0] qp = qp_base + 24'(i * 8) + 24'($urandom_range(7));
      commands.push_back(command_member(i, {qp[23:3], 3'(i)}, $urandom, 1, 0));
      if (commands.size() == 16 || i == first + count - 1) begin
        configure(commands);
        commands.delete();
      end
    end
  endtask

  task automatic add_group(input bit [43:0] key, input int base, input int count, input bit bad = 0);
    bit [127:0] commands[$];
    commands.push_back(command_add(key, base, count, bad));
    configure(commands);
  endtask

  function automatic bit [43:0] random_key();
    return {28'($urandom), 16'($urandom)};
  endfunction

  // candidate rows of a key, CRC-8 fed most significant bit first from 0, h0 on polynomial 0x07 and h1 on 0x1D
  function automatic bit [7:0] row_hash(input bit [43:0] key, input bit [7:0] polynomial);
    bit [7:0] crc = 0;
    for (int i = 43; i >= 0; i--) begin
      bit feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc ^= polynomial;
      end
    end
    return crc;
  endfunction

  function automatic bit [7:0] row_h0(input bit [43:0] key);
    return row_hash(key, 8'h07);
  endfunction

  function automatic bit [7:0] row_h1(input bit [43:0] key);
    return row_hash(key, 8'h1d);
  endfunction

  // keys near a given one with its h0 row, and with its h1 row too or with another h1 row
  function automatic void keys_on_rows(input bit [43:0] key, input bit same_h1, input int count, inout bit [43:0] found[$]);
    int wanted = found.size() + count;
    for (int step = 1; step < (1 << 24) && found.size() < wanted; step++) begin
      bit [43:0] candidate = key ^ 44'(step);
      if (row_h0(candidate) == row_h0(key) && (row_h1(candidate) == row_h1(key)) == same_h1) begin
        found.push_back(candidate);
      end
    end
    if (found.size() < wanted) begin
      fail("no keys found on the requested table rows");
    end
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_jobs();
    while (jobs.size() > 0 || job_active) begin
      @(posedge core_clk);
    end
  endtask

  // everything sent has left and been checked
  task automatic wait_quiet(input int limit = 60000);
    longint start = core_cycle;
    int quiet = 0;
    while (quiet < 100) begin
      @(posedge core_clk);
      if (jobs.size() == 0 && !job_active && model.idle() && m_axis_tvalid !== 1'b1 && wqe_req_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("outputs still outstanding %0d cycles after the last packet", limit));
      end
    end
    model.settle_quiet(core_cycle);
  endtask

  task automatic finish_run();
    egress_ready_mode = READY_HIGH;
    wqe_ready_mode = READY_HIGH;
    wait_quiet();
    model.settle_all(core_cycle);
    if (errors == 0 && model.errors == 0) begin
      $display("run %s: %0d packets in, %0d copies, %0d replies, %0d drops, %0d wqe requests, %0d core cycles",
               test_name, packets_taken, model.copies_observed, model.replies_observed, model.packets_dropped,
               wqe_taken_count, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // power-up: both resets, then the table clear
  task automatic power_up();
    #0.3;
    core_rst_n = 0;
    fab_rst_n = 0;
    repeat (8) @(posedge core_clk);
    #0.3;
    fab_rst_n = 1;
    repeat (4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
    wait_ingress_ready();
    powered_up = 1;
  endtask

  // background traffic to groups that no unanswered configuration packet touches
  bit [43:0] traffic_keys[$];
  bit traffic_stop = 0;
  int traffic_max_length = 64;

  task automatic traffic_loop();
    data_options_t o;
    while (!traffic_stop) begin
      if (jobs.size() < 2 && traffic_keys.size() > 0) begin
        bit [43:0] key = traffic_keys[$urandom_range(traffic_keys.size() - 1)];
        if (group_quiet(key)) begin
          o = data_options(key, $urandom_range(traffic_max_length));
          o.ihl = 5 + $urandom_range(2);
          send_data(o);
        end
      end
      @(posedge core_clk);
    end
  endtask

  // sustained 1,024-byte packets to four members, offered faster than egress sends them
  task automatic test_workload();
    bit [43:0] key = random_key();
    longint start;
    longint first;
    longint last;
    int delivered;
    int gaps = 0;
    int figure;
    write_members(0, 4);
    add_group(key, 0, 4);
    wait_quiet();

    log_gaps = 1;
    start = core_cycle;
    while (core_cycle - start < 2600) begin
      if (jobs.size() < 2) begin
        send_data(data_options(key, 1024), 0, 0);
      end
      @(posedge core_clk);
    end
    wait_quiet();
    log_gaps = 0;

    delivered = model.delivered_start.size();
    if (delivered < 8) begin
      fail($sformatf("workload: only %0d packets delivered", delivered));
    end
    first = model.delivered_start[1];
    last = model.delivered_start[delivered - 1];
    foreach (egress_gap_log[i]) begin
      if (egress_gap_log[i] > first && egress_gap_log[i] <= last) begin
        gaps++;
      end
    end
    figure = int'((last - first + delivered - 3) / (delivered - 2));
    $display("FIGURE egress_cycles_per_packet %0d", figure);
    $display("workload: %0d packets delivered and %0d dropped, %0d cycles from the second to the last, %0d idle egress cycles",
             delivered, model.packets_dropped, last - first, gaps);
    if (model.packets_dropped == 0) begin
      fail("workload: the offered load never exceeded egress");
    end
    if (figure > 136) begin
      fail($sformatf("workload: %0d core cycles per packet, the specification gives 136", figure));
    end
    read_counters();
  endtask

  // first copy from an idle block, IHL 5 and IHL 15
  task automatic test_latency();
    bit [43:0] key = random_key();
    data_options_t o;
    int latency_short;
    int latency_long;
    write_members(0, 2);
    add_group(key, 0, 2);
    wait_quiet();

    o = data_options(key, 256);
    send_data(o);
    wait_quiet();
    latency_short = model.last_latency();

    o = data_options(key, 256);
    o.ihl = 15;
    o.opcode = 8'h65;
    o.pad = 3;
    send_data(o);
    wait_quiet();
    latency_long = model.last_latency();

    timed_reply(0);
    timed_reply(300);

    $display("FIGURE first_copy_cycles %0d", latency_short > latency_long ? latency_short : latency_long);
    $display("latency: first copy %0d core cycles after the first beat for IHL 5, %0d for IHL 15", latency_short,
             latency_long);
    if (latency_short > 11 || latency_long > 11) begin
      fail($sformatf("latency: first copy after %0d (IHL 5) and %0d (IHL 15) cycles, the specification gives 11",
                     latency_short, latency_long));
    end
    read_counters();
  endtask

  // table fill past 768 groups until the stash is full, lookups of every key, deletes, then a core reset
  bit [43:0] table_keys[$];

  task automatic add_random_groups(input int count, input int member_span);
    bit [127:0] commands[$];
    for (int i = 0; i < count; i++) begin
      bit [43:0] key = random_key();
      int size = ($urandom_range(9) == 0) ? 0 : 1 + $urandom_range(2);
      table_keys.push_back(key);
      commands.push_back(command_add(key, $urandom_range(member_span - size), size, 0));
    end
    configure(commands);
  endtask

  task automatic look_up_all(input int absent);
    send_lookups(absent);
    read_counters();
  endtask

  task automatic send_lookups(input int absent);
    foreach (table_keys[i]) begin
      data_options_t o = data_options(table_keys[i], $urandom_range(40));
      send_data(o);
    end
    for (int i = 0; i < absent; i++) begin
      send_data(data_options(random_key(), $urandom_range(40)));
    end
  endtask

  task automatic test_table();
    bit [127:0] commands[$];
    byte unsigned data[$];
    bit [15:0] tag;
    int attempts = 0;
    int held;
    watchdog_cycles = 80000;
    write_members(0, 256);

    // fill under traffic to the groups already placed
    traffic_keys = table_keys;
    traffic_stop = 0;
    fork
      traffic_loop();
      begin
        while (model.groups.size() < 768 || (model.refused_adds == 0 && table_keys.size() < 1100)) begin
          add_random_groups(16, 256);
          traffic_keys = table_keys;
        end
        traffic_stop = 1;
      end
    join
    held = model.groups.size();
    $display("table: %0d adds, %0d groups held, %0d refused with status 0x01", table_keys.size(), held,
             model.refused_adds);
    if (model.refused_adds == 0) begin
      fail("table: no add was refused, so the stash was never seen full");
    end
    look_up_all(256);

    // deletes and adds under traffic
    traffic_stop = 0;
    fork
      traffic_loop();
      begin
        for (int round = 0; round < 6; round++) begin
          commands.delete();
          for (int i = 0; i < 12; i++) begin
            commands.push_back(command_delete(table_keys[$urandom_range(table_keys.size() - 1)]));
          end
          commands.push_back(command_delete(random_key()));
          for (int i = 0; i < 3; i++) begin
            bit [43:0] key = table_keys[$urandom_range(table_keys.size() - 1)];
            commands.push_back(command_add(key, $urandom_range(250), 1 + $urandom_range(2), 0));
          end
          configure(commands);
        end
        traffic_stop = 1;
      end
    join
    look_up_all(64);

    // core reset with a full stash, adds under way and counters above zero
    commands.delete();
    for (int i = 0; i < 16; i++) begin
      commands.push_back(command_add(random_key(), $urandom_range(250), 2, 0));
    end
    build_config(commands, 5, 0, 0, 32'he000_0001, data, tag);
    push_job(data, 0, 1, 0);
    for (int i = 0; i < 3; i++) begin
      send_data(data_options(table_keys[$urandom_range(table_keys.size() - 1)], 100));
    end
    while (jobs.size() > 1) begin
      @(posedge core_clk);
    end
    wait_cycles($urandom_range(12));
    core_reset_assert();
    wait_cycles(2);

    // the first packet after the reset waits for s_axis_tready, then every key misses
    send_lookups(0);
    core_reset_release(6);
    read_counters();
    if (!first_beat_at_rise) begin
      fail("core reset: the first beat was not taken with s_axis_tready's rise");
    end
    if (model.last_counters[3] != table_keys.size() || model.last_counters[0] != 0) begin
      fail("table: groups found after core reset");
    end

    // the member list was cleared too
    add_group(table_keys[0], 0, 3);
    send_data(data_options(table_keys[0], 20));
    read_counters();

    stashed_group_case();
    eviction_lookup_case();
    stash_retry_case();
  endtask

  // a key whose two rows differ from those of a key already in the table
  function automatic bit [43:0] key_off_rows(input bit [43:0] held);
    bit [43:0] key;
    do begin
      key = random_key();
    end while (row_h0(key) == row_h0(held) || row_h1(key) == row_h1(held));
    return key;
  endfunction

  // add of a stashed group: six keys on the same two rows fill the four slots and the stash, a seventh is refused,
  // which shows that they share their rows, then each of the six is updated and deleted
  task automatic stashed_group_case();
    bit [43:0] keys[$];
    bit [127:0] commands[$];
    int misses;
    keys.push_back(key_off_rows(table_keys[0]));
    keys_on_rows(keys[0], 1, 6, keys);
    write_members(16, 24);
    foreach (keys[i]) begin
      add_group(keys[i], 16 + 3 * i, 1);
      if (model.last_reply_status[0] != ((i < 6) ? 8'h00 : 8'h01)) begin
        fail($sformatf("table: add %0d of seven keys on one pair of rows answered with status 0x%02h", i,
                       model.last_reply_status[0]));
      end
    end

    // The delete of a group on other rows arms a retry of a stash entry, whose rows are full. The retry ends in
    // the stash again and waits for the next delete, so the engine is idle once it has ended.
    configure('{command_delete(table_keys[0])});
    for (int i = 0; i < 4; i++) begin
      timed_reply(200 + $urandom_range(200));
    end

    void'(keys.pop_back());
    foreach (keys[i]) begin
      commands.push_back(command_add(keys[i], 16 + 3 * i, 3, 0));
    end
    configure(commands);
    foreach (keys[i]) begin
      send_data(data_options(keys[i], $urandom_range(40)));
    end
    read_counters();
    misses = model.last_counters[3];

    // after each delete its key misses and the others still hit
    foreach (keys[i]) begin
      configure('{command_delete(keys[i])});
      for (int j = i; j < keys.size(); j++) begin
        send_data(data_options(keys[j], $urandom_range(40)));
      end
    end
    read_counters();
    if (model.last_counters[3] != misses + 6) begin
      fail($sformatf("table: %0d packets to deleted stashed-row groups counted in drop_miss, expected 6",
                     model.last_counters[3] - misses));
    end
  endtask

  // lookup during an eviction: A and B share an h0 row, C, D and E share both of A's rows, so that the add of E
  // finds all four slots full. C and D share A's h0 row too, because an add fills way 0 first.
  task automatic eviction_lookup_case();
    bit [43:0] keys[$];
    byte unsigned data[$];
    bit [15:0] tag;
    longint start;
    int dropped;
    int misses;
    int sent = 0;
    keys.push_back(key_off_rows(table_keys[0]));
    keys_on_rows(keys[0], 0, 1, keys);
    keys_on_rows(keys[0], 1, 3, keys);
    write_members(32, 8);
    for (int i = 0; i < 4; i++) begin
      add_group(keys[i], 32 + i, 1);
    end
    read_counters();
    misses = model.last_counters[3];
    dropped = model.packets_dropped;

    // back-to-back two-beat packets to A, B, C and D from the cycle the add of E is sent
    build_config('{command_add(keys[4], 36, 1, 0)}, 5, 0, 0, 32'he000_0001, data, tag);
    push_job(data, 0, 0, 0);
    start = core_cycle;
    while (core_cycle - start < 200) begin
      if (jobs.size() < 2) begin
        send_data(data_options(keys[sent % 4], $urandom_range(12)), 0, 0);
        sent++;
      end
      @(posedge core_clk);
    end
    wait_reply(tag);
    if (model.last_reply_status[0] != 8'h00) begin
      fail($sformatf("table: add of a fifth key on two full rows answered with status 0x%02h", model.last_reply_status[0]));
    end
    wait_quiet();
    $display("table: %0d packets sent during the eviction, %0d dropped for room", sent,
             model.packets_dropped - dropped);
    for (int i = 0; i < 5; i++) begin
      send_data(data_options(keys[i], $urandom_range(40)));
    end
    read_counters();
    if (model.last_counters[3] != misses) begin
      fail($sformatf("table: %0d packets missed during or after the eviction", model.last_counters[3] - misses));
    end
  endtask

  // a key whose rows are none of the given keys' rows
  function automatic bit [43:0] key_off_all_rows(input bit [43:0] held[$]);
    bit [43:0] key;
    bit clear;
    do begin
      key = random_key();
      clear = 1;
      foreach (held[i]) begin
        if (row_h0(key) == row_h0(held[i]) || row_h1(key) == row_h1(held[i])) begin
          clear = 0;
        end
      end
    end while (!clear);
    return key;
  endfunction

  task automatic expect_add_status(input bit [43:0] key, input int base, input bit [7:0] status, input string what);
    add_group(key, base, 1);
    if (model.last_reply_status[0] != status) begin
      fail($sformatf("table: add of %s answered with status 0x%02h, expected 0x%02h", what, model.last_reply_status[0],
                     status));
    end
  endtask

  localparam int STASH_RETRY_ROUNDS = 6;

  // Stash retry with both stash entries in use: five groups on rows P fill them and put one group in stash entry
  // 0, five on rows Q put one in entry 1. A delete of a Q group frees a slot on rows Q, and the retry that it arms
  // must place the stashed Q group there, so that an add after 600 idle cycles finds a free stash entry. A new Q
  // group then fills the stash again. The bench cannot see which Q group is stashed, and the delete of the
  // stashed one frees its entry at once, so each round deletes another Q group.
  task automatic stash_retry_case();
    bit [43:0] p_keys[$];
    bit [43:0] q_keys[$];
    bit [43:0] rows[$];
    bit [43:0] held[$];
    bit [127:0] commands[$];
    foreach (model.groups[key]) begin
      held.push_back(key);
    end
    foreach (held[i]) begin
      commands.push_back(command_delete(held[i]));
      if (commands.size() == 16 || i == held.size() - 1) begin
        configure(commands);
        commands.delete();
      end
    end

    p_keys.push_back(random_key());
    keys_on_rows(p_keys[0], 1, 4, p_keys);
    q_keys.push_back(key_off_all_rows(p_keys));
    keys_on_rows(q_keys[0], 1, 4 + STASH_RETRY_ROUNDS, q_keys);
    rows = p_keys;
    foreach (q_keys[i]) begin
      rows.push_back(q_keys[i]);
    end
    for (int i = 0; i < 5; i++) begin
      expect_add_status(p_keys[i], 16 + i, 8'h00, "a group on rows P");
    end
    for (int i = 0; i < 5; i++) begin
      expect_add_status(q_keys[i], 24 + i, 8'h00, "a group on rows Q");
    end
    expect_add_status(key_off_all_rows(rows), 30, 8'h01, "a new group with both stash entries in use");

    for (int round = 0; round < STASH_RETRY_ROUNDS; round++) begin
      configure('{command_delete(q_keys[round])});
      wait_cycles(600);
      expect_add_status(key_off_all_rows(rows), 31, 8'h00,
                        $sformatf("a new group 600 cycles after the delete of group %0d of rows Q", round));
      expect_add_status(q_keys[5 + round], 32, 8'h00, "a new group on rows Q");
      expect_add_status(key_off_all_rows(rows), 33, 8'h01, "a new group with both stash entries in use");
    end

    // every group held is found
    foreach (model.groups[key]) begin
      send_data(data_options(key, $urandom_range(40)));
    end
    read_counters();
  endtask

  // configuration packets refused whole, command statuses, and the command queue
  task automatic send_config(input bit [127:0] commands[$], input bit tuser, input int ihl, input int total_adjust,
                             input int send_adjust, input bit [31:0] address);
    byte unsigned data[$];
    bit [15:0] tag;
    build_config(commands, ihl, total_adjust, send_adjust, address, data, tag);
    push_job(data, tuser, 1, 0);
    wait_reply(tag);
  endtask

  task automatic check_effects(input bit [43:0] present, input bit [43:0] absent);
    send_data(data_options(present, $urandom_range(80)));
    send_data(data_options(absent, $urandom_range(80)));
    read_counters();
  endtask

  task automatic test_config();
    bit [43:0] present = random_key();
    bit [43:0] absent = random_key();
    bit [43:0] updated = random_key();
    bit [43:0] spare = random_key();
    bit [43:0] zero = random_key();
    bit [43:0] racing = random_key();
    bit [127:0] effects[$];
    bit [127:0] commands[$];
    bit [127:0] nop = 0;
    bit [15:0] tags[$];
    int queue_full = 0;
    write_members(0, 16);
    add_group(present, 0, 2);
    add_group(updated, 2, 2);

    // refused packets change nothing
    effects = '{command_add(absent, 4, 2, 0), command_delete(present), command_member(0, 24'h123456, 8'h11, 0, 0)};
    send_config(effects, 1, 5, 0, 0, 32'he000_0001);
    check_effects(present, absent);
    send_config(effects, 0, 5, 0, -8, 32'he000_0001);
    check_effects(present, absent);
    send_config(effects, 0, 5, 0, 16, 32'he000_0001);
    check_effects(present, absent);
    send_config(effects, 0, 5, 8, 0, 32'he000_0001);
    check_effects(present, absent);
    commands = effects;
    while (commands.size() < 17) begin
      commands.push_back(nop);
    end
    send_config(commands, 0, 5, 0, 0, 32'he000_0001);
    check_effects(present, absent);
    send_config(commands, 0, 5, 0, 0, 32'he000_0001);

    // command statuses
    commands = '{nop, {120'h0, 8'h07}, {120'h0, 8'hff}, command_add(spare, 0, 65, 0), command_add(spare, 2000, 49, 0),
                 command_add(spare, 1984, 64, 0), command_delete(random_key()), command_add(updated, 4, 3, 0),
                 command_add(absent, 6, 2, 0), command_delete(absent), command_delete(absent),
                 command_add(absent, 8, 1, 0)};
    send_config(commands, 0, 9, 0, 0, 32'h0a00_0001);
    send_data(data_options(updated, 50));
    send_data(data_options(absent, 50));
    send_data(data_options(spare, 50));
    send_config('{}, 0, 5, 0, 0, 32'he000_0001);
    send_config('{command_delete(absent)}, 0, 15, 0, 0, 32'he000_0001);
    send_config('{command_add(absent, 9, 2, 0)}, 0, 6, 0, 0, 32'he000_0001);
    send_data(data_options(absent, 50));
    read_counters();

    // a group of count 0 is held like any other
    send_config('{command_add(spare, 10, 0, 0)}, 0, 5, 0, 0, 32'he000_0001);
    send_data(data_options(spare, 50));
    send_config('{command_add(spare, 10, 2, 0)}, 0, 5, 0, 0, 32'he000_0001);
    send_data(data_options(spare, 50));
    send_config('{command_add(spare, 10, 0, 0), command_delete(spare), command_delete(spare)}, 0, 5, 0, 0,
                32'he000_0001);
    send_config('{command_add(zero, 11, 0, 0)}, 0, 5, 0, 0, 32'he000_0001);
    send_data(data_options(zero, 50));
    send_config('{command_delete(zero), command_add(zero, 11, 0, 0)}, 0, 5, 0, 0, 32'he000_0001);
    send_config('{command_add(zero, 11, 1, 0)}, 0, 5, 0, 0, 32'he000_0001);
    send_data(data_options(zero, 50));
    read_counters();

    // reply after a hit in mid-configuration: a two-beat packet follows an update of its group at growing gaps
    for (int gap = 0; gap < 12; gap++) begin
      byte unsigned data[$];
      bit [15:0] tag;
      send_config('{command_add(racing, 4, 1, 0)}, 0, 5, 0, 0, 32'he000_0001);
      wait_quiet();
      build_config('{command_add(racing, 6, 2, 0)}, 5, 0, 0, 32'he000_0001, data, tag);
      model.expect_race(racing, 6, 2, tag);
      push_job(data, 0, 1, 0);
      while (jobs.size() > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(gap);
      send_data(data_options(racing, 8));
      wait_reply(tag);
    end
    wait_quiet();
    $display("config: %0d packets sent during an update of their group saw it before the update, %0d after it",
             model.races_before, model.races_after);
    read_counters();

    // back-to-back packets of sixteen no-operations may find the command queue full
    commands.delete();
    for (int i = 0; i < 16; i++) begin
      commands.push_back(nop);
    end
    for (int i = 0; i < 8; i++) begin
      byte unsigned data[$];
      bit [15:0] tag;
      build_config(commands, 5, 0, 0, 32'he000_0001, data, tag);
      push_job(data, 0, 1, 0);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      wait_reply(tags[i]);
      if (model.last_reply_packet_status == 3) begin
        queue_full++;
      end
    end
    $display("config: %0d of 8 back-to-back packets found the command queue full", queue_full);
    wait_quiet();
    check_effects(present, absent);

    commands_in_beat1_case();
    refused_then_good_case(present, absent);
    member_write_order_case();
  endtask

  // an unpaced packet whose first beat is offered at a given cycle, with no packet in the way
  task automatic push_at(input byte unsigned data[$], input longint cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
    end
    push_job(data, 0, 0, 0);
  endtask

  // Member write before an update in one packet: a configuration packet writes a new QP into a free entry of
  // member bank 1 and moves a one-member group onto it, between two deletes of absent keys. A packet to an
  // eleven-member group in the same bank follows it, then a packet to the moved group, looked up just after the
  // update, whose walk comes right after the eleven reads of that bank. The first delete puts the member write
  // inside those reads, and the second holds the reply back until the moved group is walked, since a reply
  // between the two walks lets the write land first. The entry held an older QP, written and answered before, so
  // a walk that misses the write is seen. Each round takes other offsets of the two packets.
  task automatic member_write_order_case();
    bit [43:0] busy = random_key();
    bit [43:0] moved = random_key();
    int regions[2] = '{272, 288};
    int after_start = model.races_after;
    int before_start = model.races_before;
    int round = 0;
    write_members(456, 11, 24'h700000);
    configure('{command_member(regions[1], 24'h2fff00, 8'h22, 1, 0)});
    add_group(busy, 456, 11);
    add_group(moved, regions[1], 1);
    wait_quiet();

    for (int busy_offset = 8; busy_offset <= 10; busy_offset++) begin
      for (int moved_offset = 18; moved_offset <= 21; moved_offset++) begin
        int target = regions[round % 2];
        byte unsigned data[$];
        bit [15:0] tag;
        longint start;
        configure('{command_member(target, 24'h300000 + 24'(16 * round), 8'h33, 1, 0)});
        wait_quiet();
        build_config('{command_delete(random_key()), command_member(target, 24'h400000 + 24'(16 * round), 8'h44, 1, 0),
                       command_add(moved, target, 1, 0), command_delete(random_key())}, 5, 0, 0, 32'he000_0001, data,
                     tag);
        model.expect_race(moved, target, 1, tag);
        start = core_cycle + 2;
        push_at(data, start);
        build_data(data_options(busy, 8), data);
        push_at(data, start + busy_offset);
        build_data(data_options(moved, 8), data);
        push_at(data, start + moved_offset);
        wait_reply(tag);
        if (model.last_reply_packet_status != 0) begin
          fail($sformatf("config: member write round %0d answered with packet status %0d", round,
                         model.last_reply_packet_status));
        end
        wait_quiet();
        round++;
      end
    end
    $display("config: %0d packets to a group moved onto a new member entry saw it moved before the reply, %0d before",
             model.races_after - after_start, model.races_before - before_start);
    if (model.races_after == after_start) begin
      fail("config: no packet saw the moved group before the reply, so the member write order went untested");
    end
    read_counters();
  endtask

  // Commands counted in beat 1: every IHL from 8 to 15 with every count from 1 to 16, so that the one-command
  // packets at IHL 8 to 10 end in their admission beat. Each packet writes its count of member entries in one of
  // two regions of 16, in turn, and a group moved onto them is looked up, so its copies carry the QP and flags of
  // every write. The group reads the other region while a packet writes, so no live entry is rewritten.
  task automatic commands_in_beat1_case();
    bit [43:0] group = random_key();
    bit [127:0] commands[$];
    int region = 0;
    for (int ihl = 8; ihl <= 15; ihl++) begin
      for (int count = 1; count <= 16; count++) begin
        commands.delete();
        for (int i = 0; i < count; i++) begin
          commands.push_back(command_member(100 + 16 * region + i, $urandom, $urandom, 1, 0));
        end
        configure(commands, ihl);
        add_group(group, 100 + 16 * region, count);
        send_data(data_options(group, $urandom_range(40)));
        region = 1 - region;
      end
    end
    wait_quiet();
    $display("config: 128 packets of member writes at IHL 8 to 15 applied, each looked up");
  endtask

  // Each refused packet that reserved its commands (error flag, 8 and 40 bytes short, 16 bytes long, and 16
  // commands cut off in the second beat) is followed at once by a good packet of two member writes and an add
  // over them. The new group's copies carry the QP and flags written, and the refused packet's commands have
  // changed nothing. A good packet that meets the padding of a short one is refused with status 3 and sent again.
  task automatic refused_then_good_case(input bit [43:0] present, input bit [43:0] absent);
    bit [127:0] effects[$];
    bit [127:0] nop = 0;
    int tuser[5] = '{1, 0, 0, 0, 0};
    int send_adjust[5] = '{0, -8, -40, 16, -232};
    effects = '{command_add(absent, 4, 2, 0), command_delete(present), command_member(0, 24'h123456, 8'h11, 0, 0)};
    for (int i = 0; i < 5; i++) begin
      bit [43:0] group = random_key();
      bit [127:0] commands[$];
      byte unsigned data[$];
      bit [15:0] refused_tag;
      bit [15:0] good_tag;
      int attempts = 0;
      commands = '{command_member(200 + 2 * i, $urandom, $urandom, 1, 0),
                   command_member(201 + 2 * i, $urandom, $urandom, 1, 0), command_add(group, 200 + 2 * i, 2, 0)};
      if (i == 4) begin
        while (effects.size() < 16) begin
          effects.push_back(nop);
        end
      end
      build_config(effects, 5, 0, send_adjust[i], 32'he000_0001, data, refused_tag);
      push_job(data, tuser[i], 1, 0);
      build_config(commands, 5, 0, 0, 32'he000_0001, data, good_tag);
      push_job(data, 0, 0, 0);
      wait_reply(refused_tag);
      wait_reply(good_tag);
      while (model.last_reply_packet_status == 3 && attempts < 8) begin
        build_config(commands, 5, 0, 0, 32'he000_0001, data, good_tag);
        push_job(data, 0, 0, 0);
        wait_reply(good_tag);
        attempts++;
      end
      if (model.last_reply_packet_status != 0) begin
        fail($sformatf("config: good packet after a refused one answered with packet status %0d",
                       model.last_reply_packet_status));
      end
      send_data(data_options(group, $urandom_range(40)));
      check_effects(present, absent);
      $display("config: refused packet %0d followed at once by a good one, which was sent %0d times", i, attempts + 1);
    end
  endtask

  // IHL 5 to 15, with and without immediate data, every pad count, back to back
  task automatic test_headers();
    bit [43:0] keys[2];
    int lengths[] = '{0, 1, 2, 3, 4, 7, 8, 11, 12, 13, 23, 24, 25, 31, 32, 33, 63, 64, 255, 256, 257};
    bit [43:0] missing;
    data_options_t o;
    keys[0] = random_key();
    keys[1] = random_key();
    write_members(0, 8);
    add_group(keys[0], 0, 2);
    add_group(keys[1], 2, 3);
    for (int ihl = 5; ihl <= 15; ihl++) begin
      for (int immediate = 0; immediate < 2; immediate++) begin
        for (int pad = 0; pad < 4; pad++) begin
          o = data_options(keys[$urandom_range(1)], ($urandom_range(2) == 0) ? $urandom_range(600)
                                                                                : lengths[$urandom_range(lengths.size() - 1)]);
          o.ihl = ihl;
          o.opcode = immediate ? 8'h65 : 8'h64;
          o.pad = pad;
          send_data(o, $urandom_range(9) == 0);
        end
      end
    end

    // short packets whose lookups fall in adjacent cycles
    for (int i = 0; i < 8; i++) begin
      o = data_options(keys[i % 2], 0);
      o.ihl = 15 - i;
      send_data(o);
      o = data_options(keys[1 - i % 2], 0);
      o.ihl = 5 + i % 2;
      send_data(o);
    end

    // Three lookups in three cycles: a three-beat packet with its P_Key in its last beat, then two one-beat
    // frames cut after the P_Key, which are malformed, then a two-beat packet.
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      o = data_options(keys[i % 2], $urandom_range(4));
      o.ihl = 14 + i % 2;
      send_data(o, 0, 0);
      for (int j = 0; j < 2; j++) begin
        o = data_options(keys[1 - i % 2], 40);
        o.send_adjust = 32 - (20 + 28 + 40 + 4);
        send_data(o, 0, 0);
      end
      send_data(data_options(keys[1 - i % 2], $urandom_range(8)), 0, 0);
      wait_quiet();
    end

    // idle cycles between the beats of a packet, so that its lookup result comes before its header is complete
    for (int ihl = 5; ihl <= 15; ihl++) begin
      o = data_options(keys[ihl % 2], $urandom_range(300));
      o.ihl = ihl;
      o.opcode = (ihl % 3 == 0) ? 8'h65 : 8'h64;
      send_data(o, 0, 1, 80);
    end

    // short packet before its lookup result: a two-beat packet, then two-beat misses through all 64 segments
    wait_quiet();
    send_data(data_options(keys[0], 8));
    missing = random_key();
    for (int i = 0; i < 72; i++) begin
      send_data(data_options(missing, $urandom_range(12)));
    end
    wait_quiet();

    // a 1,022-byte payload with two pad bytes, and the longest payload
    o = data_options(keys[0], 1022);
    o.pad = 2;
    send_data(o);
    o = data_options(keys[1], 4096);
    o.ihl = 15;
    o.opcode = 8'h65;
    o.pad = 3;
    send_data(o);
    read_counters();
  endtask

  // every header check, short and long frames, and a group of count 0
  task automatic test_malformed();
    bit [43:0] key = random_key();
    bit [43:0] empty = random_key();
    data_options_t o;
    data_options_t bad[$];
    write_members(0, 4);
    add_group(key, 0, 2);
    add_group(empty, 2, 0);

    o = data_options(key, 40);
    o.version = 6;
    bad.push_back(o);
    o = data_options(key, 40);
    o.ihl = 4;
    bad.push_back(o);
    o = data_options(key, 40);
    o.protocol = 6;
    bad.push_back(o);
    o = data_options(key, 40);
    o.address = 32'hc0a8_0101;
    bad.push_back(o);
    o = data_options(key, 40);
    o.address = 32'hf000_0001 | key[43:16];
    bad.push_back(o);
    o = data_options(key, 40);
    o.opcode = 8'h04;
    bad.push_back(o);
    o = data_options(key, 40);
    o.opcode = 8'h66;
    bad.push_back(o);
    o = data_options(key, 40);
    o.dest_qp = 24'h000001;
    bad.push_back(o);
    o = data_options(key, 40);
    o.dest_qp = 24'hfffffe;
    o.ihl = 15;
    bad.push_back(o);
    o = data_options(key, 0);
    o.total_adjust = -1;
    bad.push_back(o);
    o = data_options(key, 4096);
    o.total_adjust = 1;
    bad.push_back(o);
    o = data_options(key, 40);
    o.udp_port = 4790;
    bad.push_back(o);
    o = data_options(key, 40);
    o.udp_port = 4791 + 256;
    o.ihl = 12;
    bad.push_back(o);
    o = data_options(key, 40);
    o.opcode = 8'h64 + 8'h80;
    o.ihl = 14;
    bad.push_back(o);
    foreach (bad[i]) begin
      send_data(bad[i]);
      send_data(data_options(key, $urandom_range(60)));
    end
    read_counters();

    // frames shorter and longer than their IPv4 total length, with and without the error flag
    for (int error = 0; error < 2; error++) begin
      o = data_options(key, 600);
      o.send_adjust = -400;
      send_data(o, error);
      o = data_options(key, 100);
      o.send_adjust = -4;
      send_data(o, error);
      o = data_options(key, 100);
      o.send_adjust = 60;
      send_data(o, error);
      o = data_options(key, 100);
      o.send_adjust = 700;
      send_data(o, error);
      o = data_options(key, 300);
      o.send_adjust = -1;
      send_data(o, error);
      for (int i = 0; i < 4; i++) begin
        send_data(data_options(key, $urandom_range(300)));
      end
      send_data(data_options(key, 64), 1);
    end
    read_counters();

    // a group of count 0 gives back its room
    for (int i = 0; i < 20; i++) begin
      send_data(data_options(empty, 1024));
    end
    for (int i = 0; i < 20; i++) begin
      send_data(data_options(key, 1024));
    end
    read_counters();

    // drop_malformed past its low twelve bits: one-beat packets with a bad version, back to back, which are
    // malformed at their admission beat and take no record
    for (int i = 0; i < 4100; i++) begin
      o = data_options(key, 0);
      o.version = 6;
      o.send_adjust = -20;
      send_data(o, 0, 0);
    end
    send_data(data_options(key, $urandom_range(60)));
    wait_jobs();

    // a frame 131,072 bytes longer than its total length, of more than 4,096 beats
    o = data_options(key, 200);
    o.send_adjust = 131072;
    send_data(o);
    send_data(data_options(key, $urandom_range(60)));
    wait_jobs();
    read_counters();
    if (model.last_counters[4] < 4096) begin
      fail($sformatf("malformed: drop_malformed reached only %0d", model.last_counters[4]));
    end
  endtask

  // Exact buffer capacity: with egress held, one-copy packets whose needs add up to the 64 segments are all kept
  // and a packet of one more segment is dropped. Each packet starts once the one before has ended and 24 cycles
  // have passed, so its walk has written its one descriptor and the packet queue never limits. The lengths are
  // chosen so that a packet fills every segment it reserves, and payloads of 1,800 and 260 bytes end on the first
  // row of their last segment. The first packet is long, so that egress cannot pass its first segment.
  task automatic exact_capacity_case(input bit [43:0] key, input int lengths[$]);
    bit [15:0] ids[$];
    bit [15:0] extra;
    int needed = 0;
    int unsigned drops_before;
    int unsigned hits_before;
    read_counters();
    drops_before = model.last_counters[2];
    hits_before = model.last_counters[0];
    egress_ready_mode = READY_LOW;
    foreach (lengths[i]) begin
      data_options_t o = data_options(key, lengths[i]);
      ids.push_back(next_id);
      needed += (lengths[i] + 4 + 255) / 256;
      send_data(o, 0, 0);
      wait_jobs();
      wait_cycles(24);
    end
    if (needed != 64) begin
      fail($sformatf("drops: capacity case built with %0d segments", needed));
    end
    extra = next_id;
    send_data(data_options(key, 8), 0, 0);
    wait_jobs();
    wait_cycles(100);
    egress_ready_mode = READY_HIGH;
    wait_quiet();
    read_counters();
    foreach (ids[i]) begin
      if (!model.packet_kept(ids[i])) begin
        fail($sformatf("drops: packet id 0x%04h of the 64 segments was not kept", ids[i]));
      end
    end
    if (!model.packet_dropped(extra) || model.last_counters[2] != drops_before + 1
        || model.last_counters[0] != hits_before + ids.size()) begin
      fail($sformatf("drops: the packet past 64 segments kept or the drops miscounted (%0d drops, %0d hits)",
                     model.last_counters[2] - drops_before, model.last_counters[0] - hits_before));
    end
  endtask

  // Misses of two and three segments whose last beat falls on the first row of their last segment, so that
  // ingress finishes two segments in one cycle and both are freed together. Before them, packets to one member
  // take from none to 48 segments beyond their first and wait for egress, which moves the segments that the
  // misses use through the buffer. A capacity case after it finds any segment that was not counted back.
  task automatic paired_free_case(input bit [43:0] single);
    for (int held = 0; held <= 48; held++) begin
      int left = held;
      egress_ready_mode = READY_LOW;
      while (left > 0) begin
        int further = (left > 16) ? 16 : left;
        send_data(data_options(single, (further == 16) ? 4096 : 256 * (further + 1) - 4));
        left -= further;
      end
      for (int segments = 2; segments <= 3; segments++) begin
        send_data(data_options(random_key(), 256 * (segments - 1) + 1 + $urandom_range(11)));
      end
      wait_jobs();
      wait_cycles(30);
      egress_ready_mode = READY_HIGH;
      wait_quiet();
    end
  endtask

  // packet queue and payload buffer full while egress is held
  task automatic test_drops();
    bit [43:0] key = random_key();
    bit [43:0] single = random_key();
    bit [43:0] triple = random_key();
    bit [43:0] wide = random_key();
    data_options_t o;
    int unsigned first_drops;
    write_members(0, 28);
    add_group(key, 0, 4);
    add_group(single, 4, 1);
    add_group(triple, 5, 3);
    add_group(wide, 8, 20);
    wait_quiet();

    // every segment cycled many times by hits, misses and packets that end on a segment's first row
    egress_ready_mode = READY_RANDOM;
    egress_ready_percent = 60;
    for (int i = 0; i < 160; i++) begin
      int choice = $urandom_range(3);
      o = data_options((choice == 0) ? single : (choice == 1) ? triple : random_key(),
                       ($urandom_range(3) == 0) ? 256 : $urandom_range(1200));
      send_data(o);
    end
    wait_jobs();
    egress_ready_mode = READY_HIGH;
    wait_quiet();
    exact_capacity_case(single, '{1800, 8, 1800, 1800, 1800, 8, 1800, 1800, 1800, 260, 260, 260});

    // A miss of eleven segments waits behind two walks of 20 copies that egress holds, so that its segments,
    // written in full, come back together once egress moves. The capacity case after it finds any of them lost.
    egress_ready_mode = READY_LOW;
    send_data(data_options(wide, 4096), 0, 0);
    send_data(data_options(wide, 4096), 0, 0);
    send_data(data_options(random_key(), 2600), 0, 0);
    wait_jobs();
    wait_cycles(100);
    egress_ready_mode = READY_HIGH;
    wait_quiet();
    paired_free_case(single);
    exact_capacity_case(single, '{1800, 260, 1800, 1800, 260, 1800, 1800, 1800, 1800, 260, 8, 8});

    egress_ready_mode = READY_LOW;
    for (int i = 0; i < 8; i++) begin
      send_data(data_options(key, 1024), 0, 0);
    end
    send_data(data_options(key, 100), 0, 0);
    wait_jobs();
    wait_cycles(100);
    egress_ready_mode = READY_HIGH;
    wait_quiet();
    read_counters();
    first_drops = model.last_counters[2];

    egress_ready_mode = READY_LOW;
    for (int i = 0; i < 4; i++) begin
      send_data(data_options(key, 4096), 0, 0);
    end
    send_data(data_options(key, 1024), 0, 0);
    send_data(data_options(key, 1024), 0, 0);
    wait_jobs();
    wait_cycles(100);
    egress_ready_mode = READY_RANDOM;
    egress_ready_percent = 50;
    wait_cycles(400);
    egress_ready_mode = READY_HIGH;
    wait_quiet();
    read_counters();

    // The model decides each packet that the queues' sizes force; these only make sure both phases drop some.
    if (first_drops == 0) begin
      fail("drops: no packet was dropped while the packet queue was full");
    end
    if (model.last_counters[2] == first_drops) begin
      fail("drops: no packet was dropped while the payload buffer was full");
    end
  endtask

  // random ready on both outputs, gaps inside packets, and a slow wqe port that fills the lanes
  task automatic test_backpressure();
    bit [43:0] keys[8];
    data_options_t o;
    write_members(0, 64);
    for (int i = 0; i < 8; i++) begin
      keys[i] = random_key();
      add_group(keys[i], 8 * i, 1 + i);
    end
    for (int phase = 0; phase < 3; phase++) begin
      egress_ready_mode = READY_RANDOM;
      wqe_ready_mode = READY_RANDOM;
      egress_ready_percent = (phase == 2) ? 90 : 50;
      wqe_ready_percent = (phase == 1) ? 3 : 50;
      for (int i = 0; i < 70; i++) begin
        o = data_options(keys[$urandom_range(7)], $urandom_range(700));
        o.ihl = 5 + $urandom_range(3);
        o.opcode = $urandom_range(1) ? 8'h65 : 8'h64;
        o.pad = $urandom_range(3);
        send_data(o, $urandom_range(19) == 0, 1, 10);
        while (jobs.size() > 2) begin
          @(posedge core_clk);
        end
      end
      wait_jobs();
    end
    egress_ready_mode = READY_HIGH;
    wqe_ready_mode = READY_HIGH;
    wait_quiet();
    read_counters();
  endtask

  // deletes, updates and member writes under traffic, and a 64-member group deleted while it is walked
  task automatic test_changes();
    bit [43:0] keys[$];
    bit [43:0] wide = random_key();
    bit [43:0] renewed = random_key();
    bit [127:0] commands[$];
    byte unsigned data[$];
    bit [15:0] tag;
    write_members(0, 128);
    for (int i = 0; i < 12; i++) begin
      keys.push_back(random_key());
      add_group(keys[i], $urandom_range(112), 1 + $urandom_range(7));
    end

    traffic_keys = keys;
    traffic_stop = 0;
    fork
      traffic_loop();
      begin
        for (int round = 0; round < 30; round++) begin
          bit [43:0] key = keys[$urandom_range(keys.size() - 1)];
          commands.delete();
          case ($urandom_range(3))
            0: commands.push_back(command_delete(key));
            1: commands.push_back(command_add(key, $urandom_range(112), 1 + $urandom_range(7), 0));
            2: begin
              for (int i = 0; i < 4; i++) begin
                int member = $urandom_range(127);
                if (model.member_free(member)) begin
                  commands.push_back(command_member(member, $urandom, $urandom, $urandom_range(3) != 0, 0));
                end
              end
            end
            default: begin
              commands.push_back(command_delete(key));
              commands.push_back(command_add(key, $urandom_range(112), 1 + $urandom_range(7), 0));
            end
          endcase
          configure(commands);
        end
        traffic_stop = 1;
      end
    join
    wait_quiet();

    // 64 members walked while the delete of their group is answered, then the region is rewritten
    write_members(1024, 64, 24'h400000);
    add_group(wide, 1024, 64);
    for (int i = 0; i < 3; i++) begin
      send_data(data_options(wide, 200));
    end
    build_config('{command_delete(wide)}, 5, 0, 0, 32'he000_0001, data, tag);
    push_job(data, 0, 1, 0);
    wait_reply(tag);
    write_members(1024, 64, 24'h800000);
    add_group(renewed, 1024, 64);
    send_data(data_options(renewed, 100));
    send_data(data_options(wide, 100));
    wait_quiet();

    // groups moved by new adds while their traffic runs
    traffic_keys = keys;
    traffic_keys.push_back(renewed);
    traffic_max_length = 16;
    traffic_stop = 0;
    fork
      traffic_loop();
      begin
        for (int round = 0; round < 4; round++) begin
          commands.delete();
          for (int i = 0; i < 16; i++) begin
            commands.push_back(command_add(random_key(), $urandom_range(120), 1 + $urandom_range(3), 0));
          end
          configure(commands);
        end
        traffic_stop = 1;
      end
    join
    read_counters();

    reply_after_early_lookup_case();
  endtask

  // Reply after a lookup made before the command: the update of a group to new members waits behind eight commands
  // of an earlier configuration packet, and a packet to the group follows at once, so that it is looked up before
  // the update, but sends its second beat only 100 cycles later. The reply must follow that packet's copies.
  // A packet takes one of four packet-context records in turn, and a round takes a fixed number of them, so the
  // first four rounds send one more packet ahead of the case and the last four none. Whether that number is even
  // or odd, one half of the rounds puts the late packet in each of the four records.
  task automatic reply_after_early_lookup_case();
    for (int round = 0; round < 8; round++) begin
      reply_after_early_lookup_round(round, round < 4);
    end
  endtask

  task automatic reply_after_early_lookup_round(input int round, input bit extra_packet);
    bit [43:0] key = random_key();
    int old_base = 1400 + 8 * round;
    int new_base = 1600 + 8 * round;
    bit [127:0] queued[$];
    byte unsigned data[$];
    bit [15:0] tag;
    int seen_before = model.races_before;
    write_members(old_base, 4, 24'h500000);
    write_members(new_base, 4, 24'h600000);
    add_group(key, old_base, 4);
    wait_quiet();
    if (extra_packet) begin
      send_data(data_options(key, 24));
      wait_quiet();
    end

    for (int i = 0; i < 8; i++) begin
      queued.push_back(command_delete(random_key()));
    end
    build_config(queued, 5, 0, 0, 32'he000_0001, data, tag);
    push_job(data, 0, 1, 0);
    build_config('{command_add(key, new_base, 4, 0)}, 5, 0, 0, 32'he000_0001, data, tag);
    model.expect_race(key, new_base, 4, tag);
    push_job(data, 0, 1, 0);
    build_data(data_options(key, 24), data);
    push_job(data, 0, 1, 0, 100);
    wait_reply(tag);
    wait_quiet();
    if (model.last_reply_packet_status != 0 || model.races_before != seen_before + 1) begin
      fail($sformatf("changes: in reply order round %0d the packet behind the update was not looked up before it, so the reply order went untested",
                     round));
    end
    read_counters();
  endtask

  // Slots and member entries written with inverted parity, under payloads of up to six segments, so that a void
  // walks a chain of segments. Then void_copies is carried past its low twelve bits by packets to 64 entries that
  // were never written, each sent once the walk before it is done, and the buffer's full capacity is checked.
  task automatic test_parity();
    bit [43:0] keys[4];
    bit [43:0] unwritten = random_key();
    bit [43:0] single = random_key();
    write_members(0, 16);
    for (int i = 0; i < 4; i++) begin
      keys[i] = random_key();
      add_group(keys[i], 4 * i, 4, i == 2);
    end
    configure('{command_member(2, 24'h000a02, 8'h5a, 1, 1), command_member(5, 24'h000b05, 8'ha5, 0, 0)});
    for (int i = 0; i < 12; i++) begin
      send_data(data_options(keys[i % 4], $urandom_range(1500)));
    end
    read_counters();
    configure('{command_member(2, 24'h000c02, 8'h3c, 1, 0)});
    for (int i = 0; i < 12; i++) begin
      send_data(data_options(keys[i % 4], $urandom_range(1500)));
    end
    read_counters();
    add_group(keys[3], 12, 4, 1);
    for (int i = 0; i < 12; i++) begin
      send_data(data_options(keys[i % 4], $urandom_range(1500)));
    end
    read_counters();

    add_group(unwritten, 1024, 64);
    for (int i = 0; i < 65; i++) begin
      send_data(data_options(unwritten, $urandom_range(40)));
      wait_jobs();
      wait_cycles(90);
    end
    read_counters();
    if (model.last_counters[5] < 4096) begin
      fail($sformatf("parity: void_copies reached only %0d", model.last_counters[5]));
    end

    add_group(single, 0, 1);
    exact_capacity_case(single, '{1800, 8, 1800, 1800, 1800, 8, 1800, 1800, 1800, 260, 260, 260});
  endtask

  // packets that give their room back at their last beat: a miss, a check failed in beat 1, a slot of bad parity
  localparam int DROP_MISS = 0;
  localparam int DROP_MALFORMED = 1;
  localparam int DROP_PARITY = 2;

  function automatic data_options_t dropped_options(input int kind, input bit [43:0] present, input bit [43:0] damaged,
                                                    input int length);
    data_options_t o = data_options((kind == DROP_MISS) ? random_key() : (kind == DROP_PARITY) ? damaged : present,
                                    length);
    if (kind == DROP_MALFORMED) begin
      o.dest_qp = 24'hfffffe;
    end
    return o;
  endfunction

  // a payload that needs exactly this many segments at IHL 5 without immediate data or pad
  function automatic int segment_length(input int segments);
    return (segments == 17) ? 4096 : 256 * segments - 4 - $urandom_range(255);
  endfunction

  // Three packets to one member hold 48 to 51 segments while egress stalls in the first one's copy, which has
  // given back its record. Four misses or drops then take the rest of the buffer in turn, each but the first
  // waiting for the segments of the one before, and a last packet, a hit or a miss, waits for those of the fourth.
  task automatic pacing_segments_round(input bit [43:0] single, input bit [43:0] damaged, input int last_kind,
                                       input bit last_hits);
    int held = 48 + $urandom_range(3);
    send_data(data_options(single, 4096));
    while (!model.frame_active) begin
      @(posedge core_clk);
    end
    egress_ready_mode = READY_LOW;
    send_data(data_options(single, 4096));
    send_data(data_options(single, segment_length(held - 34)));
    for (int i = 0; i < 4; i++) begin
      send_data(dropped_options((i == 3) ? last_kind : $urandom_range(2), single, damaged,
                                segment_length(61 - held + $urandom_range(3))));
    end
    if (last_hits) begin
      send_data(data_options(single, segment_length(61 - held + $urandom_range(3))));
    end else begin
      send_data(dropped_options(DROP_MISS, single, damaged, segment_length(61 - held + $urandom_range(3))));
    end
    wait_jobs();
    egress_ready_mode = READY_HIGH;
    wait_quiet();
    read_counters();
  endtask

  // Two-beat packets in blocks of five, sent in one stream. The four misses or drops of a block, and the packets
  // before them, hold every record, so each packet from the fifth on waits for the record of the one four places
  // before it. The fifth of a block hits in half the blocks.
  task automatic pacing_records(input bit [43:0] single, input bit [43:0] damaged);
    for (int block = 0; block < 12; block++) begin
      for (int i = 0; i < 4; i++) begin
        send_data(dropped_options(block % 3, single, damaged, $urandom_range(12)));
      end
      if ((block / 3) % 2 == 0) begin
        send_data(data_options(single, $urandom_range(12)));
      end else begin
        send_data(dropped_options($urandom_range(2), single, damaged, $urandom_range(12)));
      end
    end
    wait_quiet();
    read_counters();
  endtask

  // Paced packets offered at the first cycle at which the model gives them room, behind packets that miss or are
  // dropped after their admission beat, first with segments and then with records as the limit.
  task automatic test_pacing();
    bit [43:0] single = random_key();
    bit [43:0] damaged = random_key();
    int segments_before;
    int records_before;
    int on_segments;
    int on_records;
    write_members(0, 2);
    add_group(single, 0, 1);
    add_group(damaged, 1, 1, 1);
    wait_quiet();

    segments_before = paced_on_segments;
    for (int round = 0; round < 6; round++) begin
      pacing_segments_round(single, damaged, round % 3, round < 3);
    end
    on_segments = paced_on_segments - segments_before;

    records_before = paced_on_records;
    pacing_records(single, damaged);
    on_records = paced_on_records - records_before;

    $display("pacing: %0d packets started at the first cycle of room for their segments, %0d for their record",
             on_segments, on_records);
    if (on_segments < 6 || on_records < 12) begin
      fail($sformatf("pacing: %0d packets started as segments came back and %0d as a record did, fewer than one a round",
                     on_segments, on_records));
    end
  endtask

  // core reset alone: full lanes with wqe_req_ready low, a copy cut off, a packet cut off
  task automatic test_core_reset();
    bit [43:0] key = random_key();
    longint start;
    longint stalled;
    int copies;
    write_members(0, 8);
    add_group(key, 0, 8);

    // fill the lanes, the fifo and the port
    wqe_ready_mode = READY_LOW;
    start = core_cycle;
    stalled = core_cycle;
    copies = 0;
    while (core_cycle - stalled < 300) begin
      if (jobs.size() < 2) begin
        send_data(data_options(key, $urandom_range(40)));
      end
      @(posedge core_clk);
      if (model.copies_observed != copies) begin
        copies = model.copies_observed;
        stalled = core_cycle;
      end
      if (core_cycle - start > 30000) begin
        fail("core_reset: copies never stopped with wqe_req_ready low");
      end
    end
    $display("core_reset: %0d copies sent before the full lanes held egress", copies);
    if (copies < 136) begin
      fail($sformatf("core_reset: egress stopped after %0d copies, before eight lanes of 16 and the fifo of 8 were full",
                     copies));
    end
    jobs.delete();
    send_data(data_options(key, 600), 0, 0);
    while (!job_active) begin
      @(posedge core_clk);
    end
    wait_cycles(4);
    core_reset_assert();
    if (!wqe_held_through_reset) begin
      fail("core_reset: no wqe request was presented when the core reset came");
    end

    // the first packet waits for s_axis_tready's rise
    wait_cycles(3);
    push_job(config_bytes('{command_member(0, 24'h000010, 8'h01, 1, 0), command_member(1, 24'h000021, 8'h02, 1, 0),
                            command_add(key, 0, 2, 0)}), 0, 1, 0);
    core_reset_release(5);
    wait_ingress_ready();
    repeat (40) @(posedge fab_clk);
    if (!wqe_held_through_reset) begin
      fail("core_reset: the presented wqe request was not held until wqe_req_ready");
    end
    wqe_ready_mode = READY_HIGH;
    repeat (4) @(posedge fab_clk);
    if (wqe_held_through_reset) begin
      fail("core_reset: the held wqe request was not taken");
    end
    wait_quiet();
    if (!first_beat_at_rise) begin
      fail("core_reset: the first beat was not taken with s_axis_tready's rise");
    end
    for (int i = 0; i < 6; i++) begin
      send_data(data_options(key, $urandom_range(100)));
    end
    read_counters();

    // a copy cut off by the reset
    egress_ready_mode = READY_RANDOM;
    egress_ready_percent = 70;
    for (int i = 0; i < 3; i++) begin
      send_data(data_options(key, 600));
    end
    while (!(model.frame_active && m_axis_tvalid === 1'b1)) begin
      @(posedge core_clk);
    end
    core_reset_assert();
    wait_cycles(3);
    egress_ready_mode = READY_HIGH;
    core_reset_release(3);
    wait_ingress_ready();
    wait_cycles(50);
    read_counters();

    // a packet cut off by the reset, then the first beat with s_axis_tready's rise
    configure('{command_member(0, 24'h000030, 8'h03, 1, 0), command_add(key, 0, 1, 0)});
    send_data(data_options(key, 2000));
    while (!(job_active && beat_index > 10)) begin
      @(posedge core_clk);
    end
    core_reset_assert();
    wait_cycles(2);
    send_data(data_options(key, 30));
    core_reset_release(2);
    wait_quiet();
    if (!first_beat_at_rise) begin
      fail("core_reset: the first beat was not taken with s_axis_tready's rise");
    end
    read_counters();
    if (model.last_counters[3] != 1) begin
      fail("core_reset: the packet after the reset did not miss");
    end
    $display("core_reset: s_axis_tready rose at most %0d core_clk edges after core_rst_n", max_clear_edges);
  endtask

  function automatic byte_queue_t config_bytes(input bit [127:0] commands[$]);
    byte unsigned data[$];
    bit [15:0] tag;
    build_config(commands, 5, 0, 0, 32'he000_0001, data, tag);
    return data;
  endfunction

  // fabric reset alone in mid-traffic, with the port idle, holding a request, and idle
  int lost_low = 0;
  int lost_high = 0;

  task automatic check_lost(input int port_lost_before, input int missing_before);
    int missing;
    int port;
    wait_quiet();
    model.wqe_settle();
    missing = model.wqe_missing - missing_before;
    port = fab_port_lost - port_lost_before;
    lost_low += (missing - port > 0) ? missing - port : 0;
    lost_high += missing - port + 4;
    model.wqe_lost_min = lost_low;
    model.wqe_lost_max = lost_high;
    $display("fab_reset: %0d requests lost, %0d of them on the port", missing, port);
    read_counters();
    lost_low = model.last_counters[7];
    lost_high = model.last_counters[7];
    model.wqe_lost_min = lost_low;
    model.wqe_lost_max = lost_high;
  endtask

  task automatic fab_reset_in_traffic(input int hold_cycles, input bit ready_low);
    int port_before = fab_port_lost;
    int missing_before = model.wqe_missing;
    traffic_stop = 0;
    fork
      traffic_loop();
      begin
        wait_cycles(300);
        if (ready_low) begin
          wqe_ready_mode = READY_LOW;
          while (wqe_req_valid !== 1'b1) begin
            @(posedge fab_clk);
          end
          wait_cycles(20);
        end
        model.wqe_loss_allowed = 1;
        model.wqe_loss_cutoff = 64'h7fff_ffff_ffff;
        model.wqe_lost_max = 100000;
        @(posedge fab_clk);
        #(0.1 + 0.001 * $urandom_range(700));
        fab_rst_n = 0;
        repeat (hold_cycles) @(posedge fab_clk);
        #(0.1 + 0.001 * $urandom_range(700));
        wqe_ready_mode = READY_HIGH;
        fab_rst_n = 1;
        wait_cycles(64);
        model.wqe_loss_cutoff = core_cycle;
        wait_cycles(300);
        traffic_stop = 1;
      end
    join
    check_lost(port_before, missing_before);
  endtask

  task automatic test_fab_reset();
    bit [43:0] key = random_key();
    write_members(0, 8);
    add_group(key, 0, 8);
    traffic_keys = '{key};
    traffic_max_length = 40;
    fab_reset_in_traffic(30, 0);
    fab_reset_in_traffic(200, 0);
    fab_reset_in_traffic(4, 1);

    // idle: nothing is lost
    fab_reset_pulse(3);
    wait_cycles(20);
    read_counters();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "table": test_table();
      "config": test_config();
      "headers": test_headers();
      "malformed": test_malformed();
      "drops": test_drops();
      "backpressure": begin
        test_backpressure();
        test_pacing();
      end
      "changes": test_changes();
      "parity": test_parity();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
