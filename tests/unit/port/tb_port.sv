// Unit testbench of the packet port
`timescale 1ps / 1ps

module tb;
  import trk_pkg::*;

  // ------------------------------------------------------------------
  // settings
  localparam int SYS_HALF_PERIOD = 10000;
  localparam int RESET_MINIMUM = 40000;
  localparam time REPORT_LOSS_MARGIN = 1000000;
  localparam int CALM_CYCLES = 20;
  localparam int SWEEP_STEP = 7300;
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_REPORTS = 16384;
  localparam int MAX_WORDS = 24;
  localparam int DIRECTED_LINES = 4096;

  localparam int EVENT_REGISTER = 0;
  localparam int EVENT_MEMORY = 1;
  localparam int EVENT_RESPONSE = 2;

  localparam int RESET_DSP = 1;
  localparam int RESET_SYS = 2;
  localparam int RESET_BOTH = 3;

  // ------------------------------------------------------------------
  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t ps: %s", $time, message);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ------------------------------------------------------------------
  // clocks
  int phase_ps = 0;
  int seed = 1;
  logic clk_dsp = 1'b0;
  logic clk_sys = 1'b0;

  logic dsp_clock_on = 1'b1;

  // 12.207 ns as 6.103 ns high and 6.104 ns low
  always begin
    #6103;
    clk_dsp = dsp_clock_on;
    #6104;
    clk_dsp = 1'b0;
  end

  initial begin
    if (!$value$plusargs("phase=%d", phase_ps)) begin
      phase_ps = 0;
    end
    #(phase_ps);
    forever begin
      #(SYS_HALF_PERIOD);
      clk_sys = ~clk_sys;
    end
  end

  // ------------------------------------------------------------------
  // resets, made as in the top level
  logic rst_dsp_pin = 1'b1;
  logic rst_sys_pin = 1'b1;
  logic rst_dsp_sync;
  logic rst_sys_sync;
  logic fifo_dsp_rst;
  logic fifo_sys_rst;
  logic rst_both_pin;

  assign rst_both_pin = rst_dsp_pin & rst_sys_pin;

  trk_reset_sync u_rst_dsp (
    .clk(clk_dsp),
    .rst_pin_n(rst_dsp_pin),
    .scan_mode(1'b0),
    .rst_n(rst_dsp_sync)
  );

  trk_reset_sync u_rst_sys (
    .clk(clk_sys),
    .rst_pin_n(rst_sys_pin),
    .scan_mode(1'b0),
    .rst_n(rst_sys_sync)
  );

  trk_reset_sync u_rst_fifo_dsp (
    .clk(clk_dsp),
    .rst_pin_n(rst_both_pin),
    .scan_mode(1'b0),
    .rst_n(fifo_dsp_rst)
  );

  trk_reset_sync u_rst_fifo_sys (
    .clk(clk_sys),
    .rst_pin_n(rst_both_pin),
    .scan_mode(1'b0),
    .rst_n(fifo_sys_rst)
  );

  int resets_active = 0;
  logic powered = 1'b0;
  time reset_release_time = 0;
  int resets_done [4];

  logic all_out_of_reset;
  assign all_out_of_reset = rst_dsp_pin & rst_sys_pin & rst_dsp_sync & rst_sys_sync
                          & fifo_dsp_rst & fifo_sys_rst;

  // ------------------------------------------------------------------
  // design under test
  logic pkt_in_valid;
  logic pkt_in_ready;
  logic [31:0] pkt_in_data;
  logic pkt_in_last;
  logic pkt_out_valid;
  logic pkt_out_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_last;
  logic irq;

  logic cfg_run;
  logic cfg_acq_en;
  logic [7:0] cfg_frame_len;
  logic [8:0] cfg_sync_offset;
  logic [15:0] cfg_slot_valid;
  logic [63:0] cfg_slot_map;
  logic [7:0] cfg_acq_shift_min;
  logic [7:0] cfg_acq_shift_count;
  logic [1:0] cfg_acq_seq_mask;
  logic [31:0] cfg_acq_rate_start;
  logic [31:0] cfg_acq_rate_step;
  logic [5:0] cfg_acq_rate_count;
  logic [15:0] cfg_acq_threshold;
  logic [31:0] cfg_track_gains;
  logic [31:0] cfg_track_aiding;
  logic [31:0] cfg_track_lock;
  logic [31:0] cfg_track_pullin;

  logic stat_locked = 1'b0;
  logic [31:0] stat_period = '0;
  logic [31:0] stat_updates = '0;
  logic [31:0] stat_hypotheses = '0;
  logic [15:0] stat_detections = '0;
  logic [15:0] stat_window_drops = '0;

  logic cfgw_valid;
  logic [1:0] cfgw_target;
  logic [9:0] cfgw_addr;
  logic [31:0] cfgw_data;
  logic cfgw_ready_acq = 1'b0;
  logic cfgw_ready_pilot = 1'b0;

  logic source_valid [2];
  logic [31:0] source_data [2];
  logic source_last [2];
  logic trk_rpt_ready;
  logic acq_rpt_ready;

  trk_port dut (
    .clk_dsp(clk_dsp),
    .clk_sys(clk_sys),
    .rst_dsp_n(rst_dsp_sync),
    .rst_sys_n(rst_sys_sync),
    .fifo_dsp_rst_n(fifo_dsp_rst),
    .fifo_sys_rst_n(fifo_sys_rst),
    .scan_en(1'b0),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_data(pkt_in_data),
    .pkt_in_last(pkt_in_last),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_last(pkt_out_last),
    .irq(irq),
    .cfg_run(cfg_run),
    .cfg_acq_en(cfg_acq_en),
    .cfg_frame_len(cfg_frame_len),
    .cfg_sync_offset(cfg_sync_offset),
    .cfg_slot_valid(cfg_slot_valid),
    .cfg_slot_map(cfg_slot_map),
    .cfg_acq_shift_min(cfg_acq_shift_min),
    .cfg_acq_shift_count(cfg_acq_shift_count),
    .cfg_acq_seq_mask(cfg_acq_seq_mask),
    .cfg_acq_rate_start(cfg_acq_rate_start),
    .cfg_acq_rate_step(cfg_acq_rate_step),
    .cfg_acq_rate_count(cfg_acq_rate_count),
    .cfg_acq_threshold(cfg_acq_threshold),
    .cfg_track_gains(cfg_track_gains),
    .cfg_track_aiding(cfg_track_aiding),
    .cfg_track_lock(cfg_track_lock),
    .cfg_track_pullin(cfg_track_pullin),
    .track_busy(1'b0),
    .stat_locked(stat_locked),
    .stat_period(stat_period),
    .stat_updates(stat_updates),
    .stat_hypotheses(stat_hypotheses),
    .stat_detections(stat_detections),
    .stat_window_drops(stat_window_drops),
    .cfgw_valid(cfgw_valid),
    .cfgw_target(cfgw_target),
    .cfgw_addr(cfgw_addr),
    .cfgw_data(cfgw_data),
    .cfgw_ready_acq(cfgw_ready_acq),
    .cfgw_ready_pilot(cfgw_ready_pilot),
    .trk_rpt_valid(source_valid[0]),
    .trk_rpt_data(source_data[0]),
    .trk_rpt_last(source_last[0]),
    .trk_rpt_ready(trk_rpt_ready),
    .acq_rpt_valid(source_valid[1]),
    .acq_rpt_data(source_data[1]),
    .acq_rpt_last(source_last[1]),
    .acq_rpt_ready(acq_rpt_ready)
  );

  // ------------------------------------------------------------------
  // register model
  logic [31:0] model [64];
  logic [15:0] model_report_drops = '0;
  logic [15:0] model_packet_errors = '0;

  function automatic logic [31:0] field_mask(input int address);
    case (address)
      'h00: return 32'h0000_0007;
      'h01: return 32'h01ff_00ff;
      'h02: return 32'h0000_ffff;
      'h03, 'h04: return 32'hffff_ffff;
      'h08: return 32'h0003_ffff;
      'h09, 'h0a: return 32'hffff_ffff;
      'h0b: return 32'h0000_003f;
      'h0c: return 32'h0000_ffff;
      'h10: return 32'h00ff_ffff;
      'h11: return 32'h0000_ffff;
      'h12: return 32'hffff_0fff;
      'h13: return 32'h000f_ffff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void model_write(input int address, input logic [31:0] data);
    if (address < 64) begin
      model[address] = data & field_mask(address);
    end
  endfunction

  function automatic logic [31:0] model_read(input int address);
    case (address)
      'h20: return {31'd0, stat_locked};
      'h21: return stat_period;
      'h22: return stat_updates;
      'h23: return stat_hypotheses;
      'h24: return {16'd0, stat_detections};
      'h25: return {16'd0, stat_window_drops};
      'h26: return {16'd0, model_report_drops};
      'h27: return {16'd0, model_packet_errors};
      'h28: return 32'h4d54_524b;
      default: begin
        if (address < 64) begin
          return model[address];
        end
        return 32'd0;
      end
    endcase
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < 64; i++) begin
      model[i] = '0;
    end
    model_report_drops = '0;
    model_packet_errors = '0;
  endfunction

  // ------------------------------------------------------------------
  // configuration packets
  logic [32:0] packet_word [MAX_PACKETS][MAX_WORDS];
  int packet_length [MAX_PACKETS];
  logic packet_good [MAX_PACKETS];
  int packet_progress [MAX_PACKETS];
  time packet_start_time [MAX_PACKETS];
  time packet_end_time [MAX_PACKETS];
  logic packet_sent [MAX_PACKETS];
  int packet_count = 0;
  int host_queue [$];
  int apply_queue [$];
  int packets_applied = 0;
  int packets_lost = 0;
  int packets_cut = 0;
  int error_packets_sent = 0;

  function automatic int new_packet(input logic good);
    int id;
    id = packet_count;
    packet_count++;
    packet_length[id] = 0;
    packet_good[id] = good;
    packet_progress[id] = 0;
    packet_sent[id] = 1'b0;
    return id;
  endfunction

  function automatic void add_word(input int id, input logic last, input logic [31:0] data);
    packet_word[id][packet_length[id]] = {last, data};
    packet_length[id]++;
  endfunction

  function automatic logic [31:0] make_header(input int opcode, input int count, input int target, input int address);
    return {opcode[3:0], count[3:0], target[1:0], 6'd0, address[15:0]};
  endfunction

  function automatic int write_packet(input int target, input int address, input int count);
    int id;
    id = new_packet(1'b1);
    add_word(id, 1'b0, make_header(1, count, target, address));
    for (int i = 1; i <= count; i++) begin
      add_word(id, i == count, random_word());
    end
    return id;
  endfunction

  // Every data word is the header of a write whose last word is this
  // packet's last, so any tail of it that crossed alone would be applied.
  function automatic int tail_packet(input int target, input int address, input int count);
    int id;
    id = new_packet(1'b1);
    add_word(id, 1'b0, make_header(1, count, target, address));
    for (int i = 1; i <= count; i++) begin
      add_word(id, i == count, make_header(1, count - i, random_below(4), random_below(65536)));
    end
    return id;
  endfunction

  function automatic int read_packet(input int address, input int count);
    int id;
    id = new_packet(1'b1);
    add_word(id, 1'b1, make_header(2, count, 0, address));
    return id;
  endfunction

  // the kinds of error that random traffic uses
  function automatic int error_packet();
    int id;
    int length;
    id = new_packet(1'b0);
    case (random_below(6))
      0: begin
        // any opcode but 1 and 2
        add_word(id, 1'b0, make_header((random_below(4) == 0) ? 0 : 3 + random_below(13), 2, 0, 16));
        add_word(id, 1'b0, random_word());
        add_word(id, 1'b1, random_word());
      end
      1: begin
        add_word(id, 1'b1, make_header(1 + random_below(2), 0, 0, 16));
      end
      2: begin
        add_word(id, 1'b1, make_header(2, 1 + random_below(15), 1 + random_below(3), 0));
      end
      3: begin
        length = 2 + random_below(12);
        add_word(id, 1'b0, make_header(1, length, random_below(4), random_below(512)));
        for (int i = 1; i < length; i++) begin
          add_word(id, i == length - 1, random_word());
        end
      end
      4: begin
        length = 1 + random_below(10);
        add_word(id, 1'b0, make_header(1, length, random_below(4), random_below(512)));
        for (int i = 1; i <= length + 1 + random_below(4); i++) begin
          add_word(id, 1'b0, random_word());
        end
        packet_word[id][packet_length[id] - 1][32] = 1'b1;
      end
      default: begin
        length = 17 + random_below(6);
        add_word(id, 1'b0, make_header(1, 15, random_below(4), random_below(512)));
        for (int i = 1; i < length; i++) begin
          add_word(id, i == length - 1, random_word());
        end
      end
    endcase
    return id;
  endfunction

  function automatic int random_packet();
    int choice;
    int count;
    int address;
    choice = random_below(100);
    count = 1 + random_below(15);
    if (choice < 10) begin
      return tail_packet(random_below(4), random_below(65536), count);
    end else if (choice < 35) begin
      return write_packet(0, 1 + random_below(19), count);
    end else if (choice < 75) begin
      return write_packet(1 + random_below(3), random_below(65536), count);
    end else if (choice < 90) begin
      // counters change on their own, so random reads leave them out
      if (random_below(2) == 0) begin
        address = random_below(16'h26 - count + 1);
      end else begin
        address = 16'h28 + random_below(300);
      end
      return read_packet(address, count);
    end
    return error_packet();
  endfunction

  function automatic logic packet_loss_allowed(input int id);
    return (resets_active > 0) || !packet_sent[id] || (packet_start_time[id] <= reset_release_time);
  endfunction

  // ------------------------------------------------------------------
  // host on pkt_in
  logic host_valid = 1'b0;
  logic [31:0] host_data = '0;
  logic host_last = 1'b0;
  int host_packet = -1;
  int host_index = 0;
  int host_idle_percent = 20;
  logic host_abandon = 1'b0;
  int ready_wait = 0;

  assign pkt_in_valid = host_valid;
  assign pkt_in_data = host_data;
  assign pkt_in_last = host_last;

  always @(negedge rst_sys_pin) begin
    host_abandon = 1'b1;
  end

  always @(posedge clk_sys) begin
    if (host_valid && pkt_in_ready) begin
      check(all_out_of_reset, "pkt_in transfer while a side is in reset");
      if (host_index == 0) begin
        packet_start_time[host_packet] = $time;
        packet_sent[host_packet] = 1'b1;
        if (packet_good[host_packet]) begin
          apply_queue.push_back(host_packet);
        end
      end
      host_index++;
      if (host_index == packet_length[host_packet]) begin
        packet_end_time[host_packet] = $time;
        if (!packet_good[host_packet]) begin
          error_packets_sent++;
        end
        host_packet = -1;
      end
    end

    if (powered && !all_out_of_reset) begin
      check(!pkt_in_ready, "pkt_in_ready high while a side is in reset");
    end

    if (host_abandon) begin
      host_abandon = 1'b0;
      host_packet = -1;
      host_valid <= 1'b0;
    end else if (!(host_valid && !pkt_in_ready)) begin
      if (host_packet < 0 && host_queue.size() > 0) begin
        host_packet = host_queue.pop_front();
        host_index = 0;
      end
      if (host_packet >= 0 && random_below(100) >= host_idle_percent) begin
        host_valid <= 1'b1;
        host_data <= packet_word[host_packet][host_index][31:0];
        host_last <= packet_word[host_packet][host_index][32];
      end else begin
        host_valid <= 1'b0;
      end
    end
  end

  // the input FIFO publishes only up to a packet's last word or its 16th
  logic [4:0] commit_seen = '0;
  logic [3:0] framer_count_seen = '0;

  always @(posedge clk_sys) begin
    logic [32:0] word;
    if (powered && fifo_sys_rst && dut.u_fifo_in.wr_commit != commit_seen) begin
      word = dut.u_fifo_in.storage[4'(dut.u_fifo_in.wr_commit - 5'd1)];
      check(word[32] || framer_count_seen == 4'd15, "input FIFO published inside a packet");
    end
    commit_seen = dut.u_fifo_in.wr_commit;
    framer_count_seen = dut.u_framer.count_q;
  end

  function automatic logic host_idle();
    return (host_packet < 0) && (host_queue.size() == 0) && !host_valid;
  endfunction

  // ------------------------------------------------------------------
  // memories' write handshake
  int memory_ready_percent = 60;
  logic memory_ready;

  assign memory_ready = (cfgw_target == TARGET_REPLICA) ? cfgw_ready_acq : cfgw_ready_pilot;

  always @(posedge clk_dsp) begin
    cfgw_ready_acq <= (random_below(100) < memory_ready_percent);
    cfgw_ready_pilot <= (random_below(100) < memory_ready_percent);
  end

  // ------------------------------------------------------------------
  // report sources: 0 tracker, 1 correlator
  logic [31:0] report_word [MAX_REPORTS][16];
  int report_length [MAX_REPORTS];
  time report_capture_time [MAX_REPORTS];
  int report_count = 0;
  int tracker_queue [$];
  int correlator_queue [$];
  int expected_tracker [$];
  int expected_correlator [$];
  int expected_response [$];
  int source_report [2];
  int source_index [2];
  logic source_abandon [2];
  logic source_hold = 1'b0;
  int source_idle_percent = 10;
  logic source_ready [2];
  int report_serial = 0;

  assign source_ready[0] = trk_rpt_ready;
  assign source_ready[1] = acq_rpt_ready;

  function automatic int new_report(input int source, input int count);
    int id;
    id = report_count;
    report_count++;
    report_serial++;
    report_length[id] = count + 1;
    report_word[id][0] = {4'(source + 1), count[3:0], 8'd0, report_serial[15:0]};
    for (int i = 1; i <= count; i++) begin
      report_word[id][i] = {report_serial[15:0], i[3:0], 12'(random_word())};
    end
    return id;
  endfunction

  // the simulators differ on arrays of queues, so each queue has its own name
  function automatic void source_push(input int source, input int id);
    if (source == 0) begin
      tracker_queue.push_back(id);
    end else begin
      correlator_queue.push_back(id);
    end
  endfunction

  function automatic int source_size(input int source);
    return (source == 0) ? tracker_queue.size() : correlator_queue.size();
  endfunction

  function automatic int source_pop(input int source);
    if (source == 0) begin
      return tracker_queue.pop_front();
    end
    return correlator_queue.pop_front();
  endfunction

  function automatic void expect_push(input int source, input int id);
    case (source)
      0: expected_tracker.push_back(id);
      1: expected_correlator.push_back(id);
      default: expected_response.push_back(id);
    endcase
  endfunction

  function automatic int expect_size(input int source);
    case (source)
      0: return expected_tracker.size();
      1: return expected_correlator.size();
      default: return expected_response.size();
    endcase
  endfunction

  function automatic int expect_pop(input int source);
    case (source)
      0: return expected_tracker.pop_front();
      1: return expected_correlator.pop_front();
      default: return expected_response.pop_front();
    endcase
  endfunction

  always @(negedge rst_dsp_sync) begin
    source_abandon[0] = 1'b1;
    source_abandon[1] = 1'b1;
  end

  initial begin
    for (int s = 0; s < 2; s++) begin
      source_valid[s] = 1'b0;
      source_data[s] = '0;
      source_last[s] = 1'b0;
      source_report[s] = -1;
      source_index[s] = 0;
      source_abandon[s] = 1'b0;
    end
  end

  always @(posedge clk_dsp) begin
    for (int s = 0; s < 2; s++) begin
      if (source_valid[s] && source_ready[s]) begin
        source_index[s]++;
        if (source_index[s] == report_length[source_report[s]]) begin
          source_report[s] = -1;
        end
      end

      if (source_abandon[s] || !rst_dsp_sync) begin
        source_abandon[s] = 1'b0;
        source_report[s] = -1;
        source_valid[s] <= 1'b0;
      end else if (!(source_valid[s] && !source_ready[s])) begin
        if (source_report[s] < 0 && source_size(s) > 0 && !(source_hold && !fifo_dsp_rst)) begin
          source_report[s] = source_pop(s);
          source_index[s] = 0;
        end
        if (source_report[s] >= 0 && random_below(100) >= source_idle_percent) begin
          source_valid[s] <= 1'b1;
          source_data[s] <= report_word[source_report[s]][source_index[s]];
          source_last[s] <= (source_index[s] == report_length[source_report[s]] - 1);
        end else begin
          source_valid[s] <= 1'b0;
        end
      end
    end
  end

  function automatic logic sources_idle();
    return source_report[0] < 0 && source_report[1] < 0
        && source_size(0) == 0 && source_size(1) == 0;
  endfunction

  // ------------------------------------------------------------------
  // reports as the arbiter takes them: 0 tracker, 1 correlator, 2 read response
  logic capture_valid [3];
  logic capture_ready [3];
  logic [31:0] capture_data [3];
  logic capture_last [3];
  logic [31:0] capture_word [3][16];
  int capture_length [3];
  time capture_start [3];
  int capture_waited [3];
  int grant_order [$];
  logic capture_abandon = 1'b0;

  assign capture_valid[0] = source_valid[0];
  assign capture_ready[0] = trk_rpt_ready;
  assign capture_data[0] = source_data[0];
  assign capture_last[0] = source_last[0];
  assign capture_valid[1] = source_valid[1];
  assign capture_ready[1] = acq_rpt_ready;
  assign capture_data[1] = source_data[1];
  assign capture_last[1] = source_last[1];
  assign capture_valid[2] = dut.response_valid;
  assign capture_ready[2] = dut.response_ready;
  assign capture_data[2] = dut.response_data;
  assign capture_last[2] = dut.response_last;

  always @(negedge rst_dsp_sync) begin
    capture_abandon = 1'b1;
  end

  always @(posedge clk_dsp) begin
    int id;
    if (!powered) begin
      capture_abandon = 1'b0;
    end
    if (capture_abandon) begin
      capture_abandon = 1'b0;
      for (int s = 0; s < 3; s++) begin
        capture_length[s] = 0;
        capture_waited[s] = 0;
      end
    end

    for (int s = 0; s < 3; s++) begin
      if (!capture_valid[s]) begin
        capture_waited[s] = 0;
      end
    end

    for (int s = 0; s < 3; s++) begin
      if (powered && capture_valid[s] && capture_ready[s]) begin
        check(rst_dsp_sync == 1'b1, "report taken while clk_dsp is in reset");
        if (capture_length[s] == 0) begin
          capture_start[s] = $time;
          grant_order.push_back(s);
          check(capture_waited[s] <= 2, $sformatf("source %0d waited for %0d reports", s, capture_waited[s]));
          capture_waited[s] = 0;
          for (int o = 0; o < 3; o++) begin
            if (o != s && capture_valid[o] && capture_length[o] == 0) begin
              capture_waited[o]++;
            end
          end
        end
        if (capture_length[s] < 16) begin
          capture_word[s][capture_length[s]] = capture_data[s];
        end
        capture_length[s]++;
        check(capture_length[s] <= 16, "report longer than 16 words");
        if (capture_last[s]) begin
          id = report_count;
          report_count++;
          report_length[id] = capture_length[s];
          report_capture_time[id] = capture_start[s];
          for (int i = 0; i < capture_length[s] && i < 16; i++) begin
            report_word[id][i] = capture_word[s][i];
          end
          expect_push(s, id);
          capture_length[s] = 0;
        end
      end
    end
  end

  function automatic logic report_loss_allowed(input int id);
    return (resets_active > 0) || (report_capture_time[id] <= reset_release_time + REPORT_LOSS_MARGIN);
  endfunction

  // ------------------------------------------------------------------
  // packets as they are applied
  logic apply_abandon = 1'b0;

  always @(negedge rst_dsp_sync) begin
    apply_abandon = 1'b1;
  end

  function automatic int first_index(input int id);
    return (packet_word[id][0][31:28] == 4'd2) ? 0 : 1;
  endfunction

  function automatic logic event_matches(input int id, input int kind, input int target,
                                         input int address, input logic [31:0] data, input logic last);
    logic [31:0] header;
    int index;
    int count;
    int base;
    int expected_address;
    header = packet_word[id][0][31:0];
    index = packet_progress[id];
    count = int'(header[27:24]);
    base = int'(header[15:0]);
    if (header[31:28] == 4'd2) begin
      if (kind != EVENT_RESPONSE) begin
        return 1'b0;
      end
      if (index == 0) begin
        return data == {4'd3, header[27:0]} && !last;
      end
      return data == model_read((base + index - 1) % 65536) && last == (index == count);
    end

    expected_address = base + index - 1;
    case (int'(header[23:22]))
      0: expected_address = expected_address % 65536;
      1: expected_address = expected_address % 512;
      2: expected_address = expected_address % 1024;
      default: expected_address = expected_address % 256;
    endcase
    if (header[23:22] == 2'd0) begin
      return kind == EVENT_REGISTER && address == expected_address && data == packet_word[id][index][31:0];
    end
    return kind == EVENT_MEMORY && target == int'(header[23:22]) && address == expected_address
        && data == packet_word[id][index][31:0];
  endfunction

  function automatic void apply_event(input int kind, input int target, input int address,
                                      input logic [31:0] data, input logic last);
    int id;
    while (1) begin
      if (apply_queue.size() == 0) begin
        check(1'b0, $sformatf("applied word %08h of no packet", data));
        return;
      end
      id = apply_queue[0];
      if (packet_progress[id] == 0 && first_index(id) == 1) begin
        packet_progress[id] = 1;
      end
      if (event_matches(id, kind, target, address, data, last)) begin
        passed++;
        if (kind == EVENT_REGISTER) begin
          model_write(address, data);
        end
        packet_progress[id]++;
        if (packet_progress[id] == int'(packet_word[id][0][27:24]) + 1) begin
          packets_applied++;
          void'(apply_queue.pop_front());
        end
        return;
      end
      if (packet_progress[id] == first_index(id) && packet_loss_allowed(id)) begin
        packets_lost++;
        void'(apply_queue.pop_front());
      end else begin
        check(1'b0, $sformatf("packet %0d word %0d: applied %08h at %0h does not match", id,
                              packet_progress[id], data, address));
        void'(apply_queue.pop_front());
        return;
      end
    end
  endfunction

  int errors_counted = 0;

  always @(posedge clk_dsp) begin
    if (powered && dut.packet_error) begin
      errors_counted++;
    end
  end

  always @(posedge clk_dsp) begin
    int id;
    if (apply_abandon) begin
      apply_abandon = 1'b0;
      model_clear();
      if (apply_queue.size() > 0) begin
        id = apply_queue[0];
        if (packet_progress[id] > first_index(id)) begin
          packets_cut++;
          void'(apply_queue.pop_front());
        end
      end
    end

    if (!powered) begin
      apply_abandon = 1'b0;
    end else if (dut.register_write) begin
      apply_event(EVENT_REGISTER, 0, int'(dut.register_write_address), dut.register_write_data, 1'b0);
    end
    if (powered && cfgw_valid && memory_ready) begin
      check(rst_dsp_sync == 1'b1, "memory write while clk_dsp is in reset");
      apply_event(EVENT_MEMORY, int'(cfgw_target), int'(cfgw_addr), cfgw_data, 1'b0);
    end
    if (powered && dut.response_valid && dut.response_ready) begin
      apply_event(EVENT_RESPONSE, 0, 0, dut.response_data, dut.response_last);
    end
  end

  // ------------------------------------------------------------------
  // host on pkt_out
  logic sink_ready = 1'b0;
  int sink_ready_percent = 100;
  logic [31:0] sink_word [$];
  logic sink_abandon = 1'b0;
  logic must_finish = 1'b0;
  int must_finish_idle = 0;
  int reports_finished_through_reset = 0;
  int reports_received = 0;
  int reports_skipped = 0;
  int reports_missing = 0;
  logic [31:0] last_response [$];
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [32:0] previous_word = '0;

  assign pkt_out_ready = sink_ready;

  always @(negedge rst_sys_pin) begin
    sink_abandon = 1'b1;
  end

  always @(negedge rst_dsp_pin) begin
    if (rst_sys_pin && (pkt_out_valid || sink_word.size() > 0)) begin
      must_finish = 1'b1;
      must_finish_idle = 0;
    end
  end

  function automatic void receive_report();
    int source;
    int id;
    logic same;
    reports_received++;
    source = int'(sink_word[0][31:28]) - 1;
    check(sink_word.size() == int'(sink_word[0][27:24]) + 1, "report length differs from its header");
    if (source < 0 || source > 2) begin
      check(1'b0, $sformatf("report of type %0d", source + 1));
      return;
    end
    if (source == 2) begin
      last_response = sink_word;
    end
    while (expect_size(source) > 0) begin
      id = expect_pop(source);
      same = (report_length[id] == sink_word.size());
      for (int i = 0; i < sink_word.size() && same; i++) begin
        same = (report_word[id][i] == sink_word[i]);
      end
      if (same) begin
        passed++;
        return;
      end
      if (report_loss_allowed(id)) begin
        reports_skipped++;
      end else begin
        reports_missing++;
      end
    end
    check(1'b0, $sformatf("report %08h on pkt_out was not sent whole by its source", sink_word[0]));
  endfunction

  always @(posedge clk_sys) begin
    if (sink_abandon) begin
      sink_abandon = 1'b0;
      sink_word.delete();
      must_finish = 1'b0;
      previous_valid = 1'b0;
    end else begin
      if (powered && previous_valid && !previous_ready) begin
        check(pkt_out_valid && {pkt_out_last, pkt_out_data} == previous_word,
              "pkt_out changed before its transfer");
      end
      if (powered && pkt_out_valid && sink_ready) begin
        check(rst_sys_sync == 1'b1, "pkt_out transfer while clk_sys is in reset");
        sink_word.push_back(pkt_out_data);
        if (pkt_out_last) begin
          receive_report();
          sink_word.delete();
          if (must_finish) begin
            reports_finished_through_reset++;
            must_finish = 1'b0;
          end
        end
      end
      if (must_finish) begin
        must_finish_idle = pkt_out_valid ? 0 : must_finish_idle + 1;
        if (must_finish_idle > 100) begin
          check(1'b0, "report on pkt_out not finished through a clk_dsp reset");
          must_finish = 1'b0;
        end
      end
      previous_valid = pkt_out_valid;
      previous_ready = sink_ready;
      previous_word = {pkt_out_last, pkt_out_data};
    end

    sink_ready <= (random_below(100) < sink_ready_percent);
  end

  // ------------------------------------------------------------------
  // sequences
  // reset pins never move on a clock edge, where the order of events in the
  // simulator would decide what the design sees
  function automatic logic on_edge(input time t);
    time dsp_position;
    dsp_position = t % 12207;
    if (dsp_position == 0 || dsp_position == 6103) begin
      return 1'b1;
    end
    return (t >= time'(phase_ps)) && ((t - time'(phase_ps)) % SYS_HALF_PERIOD == 0);
  endfunction

  task automatic pulse_reset(input int which, input int length);
    while (on_edge($time)) begin
      #1;
    end
    resets_active++;
    resets_done[which]++;
    if (which == RESET_DSP || which == RESET_BOTH) begin
      rst_dsp_pin = 1'b0;
    end
    if (which == RESET_SYS || which == RESET_BOTH) begin
      rst_sys_pin = 1'b0;
    end
    #(length);
    while (on_edge($time)) begin
      #1;
    end
    rst_dsp_pin = 1'b1;
    rst_sys_pin = 1'b1;
    reset_release_time = $time;
    resets_active--;
  endtask

  // pkt_in_ready rises within 110 ns of the later pin release
  int ready_delay_worst = 0;

  task automatic wait_ready(input string name);
    int cycles;
    cycles = 0;
    while (!pkt_in_ready && cycles < 50) begin
      @(posedge clk_sys);
      cycles++;
    end
    check(pkt_in_ready, {name, ": pkt_in_ready did not rise after reset"});
  endtask

  always @(posedge pkt_in_ready) begin
    int delay;
    delay = int'(($time - reset_release_time) / 1000);
    if (powered && resets_active == 0 && dsp_clock_on && delay < 200) begin
      check(delay <= 110, $sformatf("pkt_in_ready rose %0d ns after a reset", delay));
      ready_delay_worst = (delay > ready_delay_worst) ? delay : ready_delay_worst;
    end
  end

  function automatic logic port_idle();
    return dut.u_fifo_in.wr_pointer == dut.u_fifo_in.rd_pointer && !dut.u_fifo_in.rd_valid
        && !dut.u_collect.word_valid_q && !dut.u_collect.held_q && dut.u_collect.count_q == 4'd0
        && int'(dut.u_apply.state_q) == 0 && !cfgw_valid && !dut.response_valid
        && int'(dut.u_arbiter.state_q) == 0
        && dut.u_fifo_out.wr_pointer == dut.u_fifo_out.rd_pointer && !dut.u_fifo_out.rd_valid
        && !dut.u_outbuf.word_valid_q && !dut.u_outbuf.full_q && dut.u_outbuf.fill_q == 4'd0
        && !pkt_out_valid;
  endfunction

  task automatic settle();
    int guard;
    int quiet;
    guard = 0;
    quiet = 0;
    while (quiet < CALM_CYCLES && guard < 200000) begin
      @(posedge clk_sys);
      guard++;
      quiet = (host_idle() && sources_idle() && port_idle() && resets_active == 0) ? quiet + 1 : 0;
    end
    check(guard < 200000, "traffic did not drain");
  endtask

  function automatic void account_reports();
    int id;
    for (int s = 0; s < 3; s++) begin
      while (expect_size(s) > 0) begin
        id = expect_pop(s);
        if (report_loss_allowed(id)) begin
          reports_skipped++;
        end else begin
          reports_missing++;
        end
      end
    end
  endfunction

  // everything sent has been applied or delivered, or was allowed to be lost
  task automatic calm(input string name);
    int id;
    settle();
    while (apply_queue.size() > 0) begin
      id = apply_queue.pop_front();
      if (packet_progress[id] > first_index(id)) begin
        check(1'b0, $sformatf("%s: packet %0d was applied in part", name, id));
      end else if (packet_loss_allowed(id)) begin
        packets_lost++;
      end else begin
        check(1'b0, $sformatf("%s: packet %0d was not applied", name, id));
      end
    end
    account_reports();
    check(reports_missing == 0, $sformatf("%s: %0d reports lost outside a reset", name, reports_missing));
    reports_missing = 0;
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    host_queue.push_back(read_packet(address, 1));
    calm("register read");
    check(last_response.size() == 2, "no read response");
    value = (last_response.size() == 2) ? last_response[1] : 32'hdead_beef;
  endtask

  task automatic send_report(input int source, input int count);
    source_push(source, new_report(source, count));
  endtask

  // ------------------------------------------------------------------
  // directed packets from the case file
  logic [39:0] directed [DIRECTED_LINES];
  string cases_file;

  task automatic run_directed();
    int id;
    int errors;
    logic [31:0] value;
    if (!$value$plusargs("cases=%s", cases_file)) begin
      cases_file = "tests/cases/port/directed.hex";
    end
    $readmemh(cases_file, directed);
    errors = 0;
    id = -1;
    for (int line = 0; line < DIRECTED_LINES; line++) begin
      if (directed[line][39:36] == 4'hf) begin
        break;
      end
      if (directed[line][39:36] != 4'h0) begin
        if (id >= 0) begin
          host_queue.push_back(id);
        end
        id = new_packet(directed[line][39:36] == 4'h1);
        if (directed[line][39:36] == 4'h2) begin
          errors++;
        end
      end
      add_word(id, directed[line][32], directed[line][31:0]);
    end
    host_queue.push_back(id);
    calm("directed packets");
    check(errors_counted == errors, $sformatf("%0d packet errors counted, %0d sent", errors_counted, errors));
    check(packets_applied > 40, $sformatf("only %0d directed packets applied", packets_applied));

    model_packet_errors = 16'(errors);
    read_register('h27, value);
    check(value == 32'(errors), $sformatf("PACKET_ERRORS %0d, expected %0d", value, errors));
    read_register('h28, value);
    check(value == 32'h4d54_524b, "ID");
  endtask

  task automatic check_outputs();
    check(cfg_run == model[0][0] && cfg_acq_en == model[0][1], "CTRL outputs");
    check(cfg_frame_len == model[1][7:0] && cfg_sync_offset == model[1][24:16], "FRAME outputs");
    check(cfg_slot_valid == model[2][15:0], "SLOT_VALID output");
    check(cfg_slot_map == {model[4], model[3]}, "SLOT_MAP outputs");
    check(cfg_acq_shift_min == model['h08][7:0] && cfg_acq_shift_count == model['h08][15:8]
          && cfg_acq_seq_mask == model['h08][17:16], "ACQ_SHIFT outputs");
    check(cfg_acq_rate_start == model['h09] && cfg_acq_rate_step == model['h0a], "ACQ_RATE outputs");
    check(cfg_acq_rate_count == model['h0b][5:0] && cfg_acq_threshold == model['h0c][15:0],
          "ACQ_RATE_COUNT and ACQ_THRESHOLD outputs");
    check(cfg_track_gains == model['h10] && cfg_track_aiding == model['h11]
          && cfg_track_lock == model['h12] && cfg_track_pullin == model['h13], "TRACK outputs");
  endtask

  // ------------------------------------------------------------------
  // interrupt
  task automatic run_irq();
    int id;
    id = write_packet(0, 0, 1);
    packet_word[id][1][31:0] = 32'h0000_0004;
    host_queue.push_back(id);
    calm("IRQ_EN set");
    check(!irq, "irq with nothing to send");

    sink_ready_percent = 0;
    send_report(0, 5);
    repeat (40) @(posedge clk_sys);
    check(irq, "irq low while a report waits");
    sink_ready_percent = 100;
    calm("irq report");
    check(!irq, "irq high after the report left");

    id = write_packet(0, 0, 1);
    packet_word[id][1][31:0] = 32'h0000_0000;
    host_queue.push_back(id);
    calm("IRQ_EN clear");
    sink_ready_percent = 0;
    send_report(1, 3);
    repeat (40) @(posedge clk_sys);
    check(!irq, "irq high with IRQ_EN clear");
    sink_ready_percent = 100;
    calm("irq disabled report");
  endtask

  // ------------------------------------------------------------------
  // arbitration and drops
  task automatic run_arbitration();
    int alternations;
    source_idle_percent = 0;
    grant_order.delete();
    for (int i = 0; i < 8; i++) begin
      send_report(0, random_below(16));
      send_report(1, random_below(16));
    end
    calm("two sources at once");
    alternations = 0;
    for (int i = 1; i < grant_order.size(); i++) begin
      if (grant_order[i] != grant_order[i - 1]) begin
        alternations++;
      end
    end
    check(alternations == 15, $sformatf("tracker and correlator alternated %0d times of 15", alternations));

    // all three sources: a read waits behind the two report streams
    grant_order.delete();
    for (int i = 0; i < 6; i++) begin
      send_report(0, 15);
      send_report(1, 15);
    end
    repeat (20) @(posedge clk_sys);
    host_queue.push_back(read_packet('h10, 15));
    calm("three sources at once");
    source_idle_percent = 10;
  endtask

  task automatic run_drops();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int received;
    read_register('h26, drops_before);
    model_report_drops = 16'(drops_before);
    received = reports_received;
    sink_ready_percent = 0;
    // reports of three words or more, so that no whole report fits in the
    // two pipeline registers behind the FIFO
    for (int i = 0; i < 6; i++) begin
      send_report(0, 2 + random_below(14));
      send_report(1, 2 + random_below(14));
    end
    while (!sources_idle()) begin
      @(posedge clk_sys);
    end
    repeat (400) @(posedge clk_sys);
    sink_ready_percent = 100;
    settle();
    account_reports();
    received = reports_received - received;
    check(received == 2, $sformatf("%0d reports passed a stalled host, expected 2", received));
    check(reports_missing == 10, $sformatf("%0d reports missing, expected 10", reports_missing));
    reports_missing = 0;
    model_report_drops = 16'(drops_before + 10);
    read_register('h26, drops_after);
    check(drops_after == drops_before + 10, $sformatf("REPORT_DROPS went from %0d to %0d", drops_before, drops_after));
  endtask

  // ------------------------------------------------------------------
  // resets
  task automatic run_first_access(input int which);
    int id;
    int delivered;
    delivered = reports_received;
    fork
      pulse_reset(which, RESET_MINIMUM);
    join_none
    #1000;
    id = write_packet(0, 'h10, 1 + random_below(4));
    host_queue.push_back(id);
    source_hold = 1'b1;
    send_report(0, 3);
    wait (rst_dsp_pin && rst_sys_pin);
    @(posedge fifo_dsp_rst);
    source_hold = 1'b0;
    wait_ready($sformatf("reset %0d", which));
    calm($sformatf("first access after reset %0d", which));
    check(packet_progress[id] == packet_length[id], $sformatf("packet sent at reset %0d end not applied", which));
    check(reports_received == delivered + 1, $sformatf("report sent at reset %0d end not delivered", which));
  endtask

  // with clk_dsp stopped its side stays in reset, and pkt_in must stay closed
  task automatic run_stopped_clock();
    int id;
    @(negedge clk_dsp);
    dsp_clock_on = 1'b0;
    pulse_reset(RESET_BOTH, RESET_MINIMUM);
    id = write_packet(0, 'h12, 2);
    host_queue.push_back(id);
    repeat (40) @(posedge clk_sys);
    check(!pkt_in_ready, "pkt_in_ready high while clk_dsp is stopped in reset");
    dsp_clock_on = 1'b1;
    wait_ready("clk_dsp restarted");
    calm("clk_dsp restarted");
    check(packet_progress[id] == packet_length[id], "packet after clk_dsp restarted not applied");
  endtask

  task automatic run_packet_sweep(input int which, input int steps);
    int id;
    int next;
    int errors;
    errors = errors_counted;
    for (int step = 0; step < steps; step++) begin
      id = tail_packet(random_below(4), random_below(65536), 8 + random_below(8));
      host_queue.push_back(id);
      wait (packet_sent[id]);
      #(step * SWEEP_STEP);
      pulse_reset(which, RESET_MINIMUM + random_below(4) * 10000 * (step % 2));
      next = write_packet(0, 1 + random_below(19), 1 + random_below(15));
      host_queue.push_back(next);
      calm($sformatf("packet sweep %0d step %0d", which, step));
      check(packet_progress[next] == packet_length[next], "packet after a reset not applied");
    end
    check(errors_counted == errors, $sformatf("%0d packet errors from good packets cut by resets",
                                              errors_counted - errors));
  endtask

  task automatic run_report_sweep(input int which, input int steps);
    int id;
    for (int step = 0; step < steps; step++) begin
      send_report(step % 2, 4 + random_below(12));
      id = report_count;
      wait (report_count > id || capture_length[step % 2] > 0);
      #(step * SWEEP_STEP);
      pulse_reset(which, RESET_MINIMUM);
      send_report(1 - step % 2, random_below(16));
      calm($sformatf("report sweep %0d step %0d", which, step));
    end
  endtask

  task automatic run_random(input int length);
    time finish;
    int which;
    int errors;
    int sent;
    errors = errors_counted;
    sent = error_packets_sent;
    finish = $time + time'(length);
    fork
      begin
        while ($time < finish) begin
          if (host_queue.size() < 2) begin
            host_queue.push_back(random_packet());
          end
          if (random_below(20) == 0) begin
            send_report(random_below(2), random_below(16));
          end
          if (random_below(40) == 0) begin
            sink_ready_percent = 50 + random_below(51);
            memory_ready_percent = 20 + random_below(81);
            host_idle_percent = random_below(60);
          end
          repeat (1 + random_below(20)) @(posedge clk_sys);
        end
      end
      begin
        while ($time < finish) begin
          #(time'(2000000 + random_below(20000000)));
          which = 1 + random_below(3);
          pulse_reset(which, (random_below(2) == 0) ? RESET_MINIMUM : RESET_MINIMUM + random_below(2000000));
        end
      end
    join
    sink_ready_percent = 100;
    memory_ready_percent = 60;
    host_idle_percent = 20;
    calm("random traffic");
    check(errors_counted - errors <= error_packets_sent - sent,
          $sformatf("%0d packet errors counted for %0d error packets", errors_counted - errors,
                    error_packets_sent - sent));
  endtask

  // ------------------------------------------------------------------
  // test
  initial begin
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0193);
    void'(random_word());
    model_clear();

    stat_locked = 1'b1;
    stat_period = random_word();
    stat_updates = random_word();
    stat_hypotheses = random_word();
    stat_detections = 16'(random_word());
    stat_window_drops = 16'(random_word());

    // power-on reset from a random state
    #1000;
    pulse_reset(RESET_BOTH, 100000 + random_below(20000));
    powered = 1'b1;
    wait_ready("power-on");

    run_directed();
    check_outputs();
    run_irq();
    run_arbitration();
    run_drops();

    for (int which = RESET_DSP; which <= RESET_BOTH; which++) begin
      run_first_access(which);
    end
    run_stopped_clock();
    read_register('h10, value);
    check(value == model['h10], "TRACK_GAINS after the resets");

    for (int which = RESET_DSP; which <= RESET_BOTH; which++) begin
      sink_ready_percent = 60;
      run_packet_sweep(which, 130);
      run_report_sweep(which, 150);
      sink_ready_percent = 100;
    end

    run_random(400000000);
    check_outputs();

    $display("packets applied %0d, lost to resets %0d, cut by clk_dsp resets %0d, errors sent %0d",
             packets_applied, packets_lost, packets_cut, error_packets_sent);
    $display("reports received %0d, dropped or lost %0d, finished through clk_dsp resets %0d",
             reports_received, reports_skipped, reports_finished_through_reset);
    $display("resets: clk_dsp %0d, clk_sys %0d, both %0d, pkt_in_ready back after %0d ns at most",
             resets_done[1], resets_done[2], resets_done[3], ready_delay_worst);
    check(reports_finished_through_reset > 10, "too few reports finished through a clk_dsp reset");
    check(packets_cut > 5, "too few packets cut while being applied");
    $display("tb_port seed %0d phase %0d: %0d passed, %0d failed", seed, phase_ps, passed, failed);
    if (failed != 0) begin
      $fatal(1, "port testbench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd5_000_000_000);
    $fatal(1, "port testbench timed out");
  end

endmodule
