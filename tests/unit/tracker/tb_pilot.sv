// Pilot tracker unit testbench: replays the generated events and checks the model's results
`timescale 1ns / 1ps
module tb;
  import trk_pkg::*;

  localparam int MAX_EVENTS = 4096;
  localparam int MAX_JOBS = 256;
  localparam int MAX_REPORTS = 1024;
  localparam int MAX_DUMPS = 64;

  // job timeline: readout after the engine's stage slots, as the engine gives it
  localparam int READOUT_DELAY = 1040;
  // the tracker takes an NCO request up this many cycles before it answers
  localparam int NCO_LATENCY = 24;
  localparam int NCO_LIMIT = 48;
  localparam int WAIT_LIMIT = 4000;

  localparam int EVENT_END = 0;
  localparam int EVENT_REGISTER = 1;
  localparam int EVENT_MAP = 2;
  localparam int EVENT_STATE = 3;
  localparam int EVENT_NCO = 4;
  localparam int EVENT_JOB = 5;
  localparam int EVENT_COAST = 6;
  localparam int EVENT_PULLIN = 7;
  localparam int EVENT_CHANNEL = 8;
  localparam int EVENT_OTHER_JOB = 9;
  localparam int EVENT_DUMP = 10;
  localparam int EVENT_SWEEP = 11;
  localparam int EVENT_SWITCH_DURING_SCAN = 12;
  localparam int EVENT_TICK = 13;

  // cases
  logic [31:0] sizes [4];
  logic [31:0] events [MAX_EVENTS * 8];
  logic [31:0] readouts [MAX_JOBS * 256];
  logic [31:0] reports [MAX_REPORTS * 6];
  logic [31:0] dumps [MAX_DUMPS * 16];

  // clock and the tracker's clock gate
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_enable;
  logic gate_latch;
  logic clk_pilot;

  always #5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign clk_pilot = clk & gate_latch;

  // DUT
  logic busy;
  logic [31:0] cfg_track_gains = '0;
  logic [31:0] cfg_track_aiding = '0;
  logic [31:0] cfg_track_lock = '0;
  logic [31:0] cfg_track_pullin = '0;
  logic track_busy;
  logic period_tick = 1'b0;
  logic job_start = 1'b0;
  logic [1:0] job_kind = JOB_CHANNEL;
  logic [3:0] job_chan = '0;
  logic [31:0] job_period = '0;
  logic bin_valid = 1'b0;
  logic [6:0] bin_k = '0;
  logic [31:0] bin_lo = '0;
  logic [31:0] bin_hi = '0;
  logic [15:0] chan_active;
  logic [143:0] chan_offset;
  logic pullin_valid;
  logic [3:0] pullin_chan;
  logic coast_valid = 1'b0;
  logic coast_ready;
  logic [3:0] coast_chan = '0;
  logic [31:0] coast_period = '0;
  logic nco_req_valid = 1'b0;
  logic [3:0] nco_req_chan = '0;
  logic [31:0] nco_req_period = '0;
  logic nco_rsp_valid;
  logic [31:0] nco_phase;
  logic [31:0] nco_freq;
  logic [31:0] nco_rate;
  logic [15:0] nco_tau;
  logic cfgw_valid = 1'b0;
  logic [1:0] cfgw_target = '0;
  logic [9:0] cfgw_addr = '0;
  logic [31:0] cfgw_data = '0;
  logic cfgw_ready;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic rpt_last;
  logic rpt_ready = 1'b1;
  logic [31:0] stat_updates;
  logic engine_active = 1'b0;

  logic map_p0_en, map_p0_we, map_p1_en;
  logic [9:0] map_p0_addr, map_p1_addr;
  logic [7:0] map_p0_wdata, map_p0_rdata, map_p1_rdata;
  logic state_p0_en, state_p0_we;
  logic [3:0] state_p0_mask;
  logic [7:0] state_p0_addr;
  logic [31:0] state_p0_wdata, state_p0_rdata, state_p1_rdata;

  assign gate_enable = engine_active | busy | nco_req_valid | coast_valid | period_tick
                     | (cfgw_valid & (cfgw_target == TARGET_PILOT_MAP))
                     | (cfgw_valid & (cfgw_target == TARGET_CHAN_STATE));

  trk_pilot u_dut (
    .clk(clk_pilot),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .busy(busy),
    .cfg_track_gains(cfg_track_gains),
    .cfg_track_aiding(cfg_track_aiding),
    .cfg_track_lock(cfg_track_lock),
    .cfg_track_pullin(cfg_track_pullin),
    .track_busy(track_busy),
    .period_tick(period_tick),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_chan(job_chan),
    .job_period(job_period),
    .bin_valid(bin_valid),
    .bin_k(bin_k),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi),
    .chan_active(chan_active),
    .chan_offset(chan_offset),
    .pullin_valid(pullin_valid),
    .pullin_chan(pullin_chan),
    .coast_valid(coast_valid),
    .coast_ready(coast_ready),
    .coast_chan(coast_chan),
    .coast_period(coast_period),
    .nco_req_valid(nco_req_valid),
    .nco_req_chan(nco_req_chan),
    .nco_req_period(nco_req_period),
    .nco_rsp_valid(nco_rsp_valid),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .nco_rate(nco_rate),
    .nco_tau(nco_tau),
    .cfgw_valid(cfgw_valid),
    .cfgw_target(cfgw_target),
    .cfgw_addr(cfgw_addr),
    .cfgw_data(cfgw_data),
    .cfgw_ready(cfgw_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .stat_updates(stat_updates),
    .map_p0_en(map_p0_en),
    .map_p0_we(map_p0_we),
    .map_p0_addr(map_p0_addr),
    .map_p0_wdata(map_p0_wdata),
    .map_p1_en(map_p1_en),
    .map_p1_addr(map_p1_addr),
    .map_p1_rdata(map_p1_rdata),
    .state_p0_en(state_p0_en),
    .state_p0_we(state_p0_we),
    .state_p0_mask(state_p0_mask),
    .state_p0_addr(state_p0_addr),
    .state_p0_wdata(state_p0_wdata),
    .state_p0_rdata(state_p0_rdata)
  );

  trk_sram #(.WORDS(1024), .WIDTH(8)) u_map (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(map_p0_en),
    .p0_we(map_p0_we),
    .p0_mask(1'b1),
    .p0_addr(map_p0_addr),
    .p0_wdata(map_p0_wdata),
    .p0_rdata(map_p0_rdata),
    .p1_en(map_p1_en),
    .p1_addr(map_p1_addr),
    .p1_rdata(map_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_state (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(state_p0_en),
    .p0_we(state_p0_we),
    .p0_mask(state_p0_mask),
    .p0_addr(state_p0_addr),
    .p0_wdata(state_p0_wdata),
    .p0_rdata(state_p0_rdata),
    .p1_en(1'b0),
    .p1_addr(8'h00),
    .p1_rdata(state_p1_rdata)
  );

  // ------------------------------------------------------------------
  // bookkeeping
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  // cycle n runs from rising edge n to rising edge n + 1
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %s: %08x, expected %08x (cycle %0d)", what, seen, expected, cycle);
    end
  endtask

  // Report port with some back-pressure. Ready changes on the falling edge,
  // so a word is taken at the next rising edge if valid and ready are both
  // high there. A report of unknown outcome is kept for its caller.
  logic [15:0] lfsr = 16'hace1;
  int expect_queue [$];
  int report_word = 0;
  int reports_seen = 0;
  int report_index_now;
  logic keep_report = 1'b0;
  logic [31:0] kept [6];
  int kept_words = 0;

  always @(negedge clk) begin
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    rpt_ready = (lfsr[2:0] != 3'd0);
    if (rst_n && rpt_valid && rpt_ready && keep_report) begin
      kept[kept_words] = rpt_data;
      check("kept report last", 32'(rpt_last), 32'(kept_words == 5));
      kept_words++;
      if (kept_words == 6) begin
        reports_seen++;
      end
    end else if (rst_n && rpt_valid && rpt_ready) begin
      if (expect_queue.size() == 0) begin
        errors++;
        $display("ERROR report word %08x with none expected (cycle %0d)", rpt_data, cycle);
      end else begin
        report_index_now = expect_queue[0];
        check($sformatf("report %0d word %0d", report_index_now, report_word), rpt_data,
              reports[report_index_now * 6 + report_word]);
        check($sformatf("report %0d last", report_index_now), 32'(rpt_last), 32'(report_word == 5));
        if (report_word == 5) begin
          void'(expect_queue.pop_front());
          report_word = 0;
          reports_seen++;
        end else begin
          report_word++;
        end
      end
    end
  end

  // NCO answer time of requests for channels that are not in flight
  logic nco_req_seen = 1'b0;
  logic nco_free_wait;
  longint nco_req_cycle;
  int nco_worst = 0;

  always @(negedge clk) begin
    if (nco_req_valid && !nco_req_seen) begin
      nco_req_seen = 1'b1;
      nco_req_cycle = cycle;
      nco_free_wait = !u_dut.in_flight[nco_req_chan];
    end
    if (nco_rsp_valid && nco_req_seen) begin
      nco_req_seen = 1'b0;
      if (nco_free_wait) begin
        if (int'(cycle - nco_req_cycle) > nco_worst) begin
          nco_worst = int'(cycle - nco_req_cycle);
        end
        check("NCO answer within its limit", 32'(cycle - nco_req_cycle <= NCO_LIMIT), 32'd1);
      end
    end
  end

  // ------------------------------------------------------------------
  // drivers
  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      @(negedge clk);
      waited++;
      if (!busy && !rpt_valid && expect_queue.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > WAIT_LIMIT) begin
        errors++;
        $display("ERROR tracker still busy after %0d cycles (cycle %0d)", WAIT_LIMIT, cycle);
        return;
      end
    end
  endtask

  longint write_cycle;

  task automatic config_write(input logic [1:0] target, input logic [9:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    cfgw_valid = 1'b1;
    cfgw_target = target;
    cfgw_addr = address;
    cfgw_data = data;
    write_cycle = cycle;
    @(negedge clk);
    while (!cfgw_ready) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        errors++;
        $display("ERROR configuration write %03x not taken (cycle %0d)", address, cycle);
        break;
      end
    end
    @(negedge clk);
    cfgw_valid = 1'b0;
  endtask

  longint nco_rsp_cycle;

  task automatic nco_request(input int chan, input logic [31:0] period, input int limit,
                             output logic [31:0] phase, output logic [31:0] freq,
                             output logic [31:0] rate, output logic [15:0] tau);
    int waited;
    @(negedge clk);
    nco_req_valid = 1'b1;
    nco_req_chan = 4'(chan);
    nco_req_period = period;
    waited = 0;
    @(negedge clk);
    while (!nco_rsp_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        errors++;
        $display("ERROR NCO answer for channel %0d period %0d after %0d cycles (cycle %0d)",
               chan, period, limit, cycle);
        break;
      end
    end
    nco_rsp_cycle = cycle;
    phase = nco_phase;
    freq = nco_freq;
    rate = nco_rate;
    tau = nco_tau;
    nco_req_valid = 1'b0;
  endtask

  task automatic start_job(input logic [1:0] kind, input int chan, input logic [31:0] period);
    @(negedge clk);
    job_start = 1'b1;
    job_kind = kind;
    job_chan = 4'(chan);
    job_period = period;
    engine_active = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  task automatic readout(input int block);
    repeat (READOUT_DELAY) @(negedge clk);
    for (int w = 0; w < 128; w++) begin
      bin_valid = 1'b1;
      bin_k = {w[0], w[1], w[2], w[3], w[4], w[5], w[6]};
      bin_lo = readouts[block * 256 + 2 * w];
      bin_hi = readouts[block * 256 + 2 * w + 1];
      @(negedge clk);
    end
    bin_valid = 1'b0;
    repeat (2) @(negedge clk);
    engine_active = 1'b0;
  endtask

  task automatic wait_reports();
    int waited;
    waited = 0;
    while (expect_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        errors++;
        $display("ERROR report %0d missing (cycle %0d)", expect_queue[0], cycle);
        expect_queue.delete();
        report_word = 0;
      end
    end
  endtask

  task automatic compare_dump(input int chan, input int dump, input string what);
    for (int w = 0; w < 16; w++) begin
      check($sformatf("%s channel %0d word %0d", what, chan, w),
            u_state.g_32x256.u_macro.mem[16 * chan + w], dumps[dump * 16 + w]);
    end
  endtask

  // a configuration write at a given cycle, for the merge tests
  longint injected_cycle;

  task automatic inject_at(input longint at, input logic [9:0] address, input logic [31:0] data);
    while (cycle < at - 1) begin
      @(negedge clk);
    end
    config_write(TARGET_CHAN_STATE, address, data);
    injected_cycle = write_cycle;
  endtask

  task automatic run_job(input int chan, input logic [31:0] period, input int block, input int report,
                         input logic [31:0] expected_phase, input logic [31:0] expected_freq,
                         input logic [31:0] expected_rate, input logic [15:0] expected_tau,
                         input logic check_nco);
    logic [31:0] phase;
    logic [31:0] freq;
    logic [31:0] rate;
    logic [15:0] tau;
    nco_request(chan, period, WAIT_LIMIT, phase, freq, rate, tau);
    if (check_nco) begin
      check($sformatf("job NCO phase ch%0d p%0d", chan, period), phase, expected_phase);
      check($sformatf("job NCO freq ch%0d p%0d", chan, period), freq, expected_freq);
      check($sformatf("job NCO rate ch%0d p%0d", chan, period), rate, expected_rate);
      check($sformatf("job NCO tau ch%0d p%0d", chan, period), 32'(tau), 32'(expected_tau));
    end
    if (report != -1) begin
      expect_queue.push_back(report);
    end
    start_job(JOB_CHANNEL, chan, period);
    readout(block);
  endtask

  // ------------------------------------------------------------------
  // event replay
  logic [31:0] ev [8];
  int switch_pending = 0;
  logic [9:0] switch_addr;
  logic [31:0] switch_data;

  initial begin
    string cases;
    int last_nco_event;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = ".";
    end
    $readmemh({cases, "/sizes.hex"}, sizes);
    $readmemh({cases, "/events.hex"}, events);
    $readmemh({cases, "/bins.hex"}, readouts);
    $readmemh({cases, "/reports.hex"}, reports);
    $readmemh({cases, "/dumps.hex"}, dumps);

    // a falling reset edge clears the flops in a four-state simulation too
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // an NCO event right before a job event is that job's answer
    last_nco_event = -1;
    for (int e = 0; e < int'(sizes[0]); e++) begin
      for (int i = 0; i < 8; i++) begin
        ev[i] = events[e * 8 + i];
      end
      if (ev[0] == EVENT_END) begin
        break;
      end
      case (ev[0])
        EVENT_REGISTER: begin
          @(negedge clk);
          case (ev[1])
            0: cfg_track_gains = ev[2];
            1: cfg_track_aiding = ev[2];
            2: cfg_track_lock = ev[2];
            default: cfg_track_pullin = ev[2];
          endcase
        end
        EVENT_MAP: config_write(TARGET_PILOT_MAP, ev[1][9:0], ev[2]);
        EVENT_STATE: begin
          config_write(TARGET_CHAN_STATE, ev[1][9:0], ev[2]);
        end
        EVENT_NCO: begin
          logic [31:0] next [8];
          for (int i = 0; i < 8; i++) begin
            next[i] = events[(e + 1) * 8 + i];
          end
          if (next[0] == EVENT_JOB && next[1] == ev[1] && next[2] == ev[2]) begin
            last_nco_event = e;
          end else begin
            logic [31:0] phase;
            logic [31:0] freq;
            logic [31:0] rate;
            logic [15:0] tau;
            wait_idle();
            nco_request(int'(ev[1]), ev[2], NCO_LIMIT, phase, freq, rate, tau);
            check($sformatf("NCO phase ch%0d p%0d", ev[1], ev[2]), phase, ev[3]);
            check($sformatf("NCO freq ch%0d p%0d", ev[1], ev[2]), freq, ev[4]);
            check($sformatf("NCO rate ch%0d p%0d", ev[1], ev[2]), rate, ev[5]);
            check($sformatf("NCO tau ch%0d p%0d", ev[1], ev[2]), 32'(tau), ev[6]);
            wait_idle();
          end
        end
        EVENT_JOB: begin
          logic [31:0] answer [8];
          for (int i = 0; i < 8; i++) begin
            answer[i] = events[last_nco_event * 8 + i];
          end
          if (switch_pending != 0) begin
            fork
              run_job(int'(ev[1]), ev[2], int'(ev[3]), (ev[4] == 32'hffffffff) ? -1 : int'(ev[4]),
                      answer[3], answer[4], answer[5], answer[6][15:0], 1'b1);
              begin
                // during the scan, while the channel is in flight
                @(posedge job_start);
                repeat (100) @(negedge clk);
                config_write(TARGET_CHAN_STATE, switch_addr, switch_data);
              end
            join
            switch_pending = 0;
          end else begin
            run_job(int'(ev[1]), ev[2], int'(ev[3]), (ev[4] == 32'hffffffff) ? -1 : int'(ev[4]),
                    answer[3], answer[4], answer[5], answer[6][15:0], 1'b1);
          end
          if (!ev[5][0]) begin
            wait_reports();
            wait_idle();
          end else begin
            // the next request comes while this update runs
            repeat (int'(ev[6])) @(negedge clk);
          end
        end
        EVENT_COAST: begin
          int waited;
          wait_idle();
          if (ev[3] != 32'hffffffff) begin
            expect_queue.push_back(int'(ev[3]));
          end
          @(negedge clk);
          coast_valid = 1'b1;
          coast_chan = ev[1][3:0];
          coast_period = ev[2];
          waited = 0;
          @(negedge clk);
          while (!coast_ready && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          check("coast taken", 32'(coast_ready), 32'd1);
          @(negedge clk);
          coast_valid = 1'b0;
          wait_reports();
          wait_idle();
        end
        EVENT_PULLIN: begin
          wait_reports();
          wait_idle();
          check("pull-in valid", 32'(pullin_valid), ev[1]);
          if (ev[1] != 0) begin
            check("pull-in channel", 32'(pullin_chan), ev[2]);
          end
        end
        EVENT_CHANNEL: begin
          wait_reports();
          wait_idle();
          check($sformatf("channel %0d active", ev[2]), 32'(chan_active[ev[2][3:0]]), ev[1]);
          check($sformatf("channel %0d offset", ev[2]), 32'(chan_offset[9 * ev[2][3:0] +: 9]), ev[3]);
        end
        EVENT_OTHER_JOB: begin
          wait_reports();
          wait_idle();
          start_job(JOB_HYPOTHESIS, 0, ev[1]);
          repeat (4) @(negedge clk);
          engine_active = 1'b0;
        end
        EVENT_DUMP: begin
          wait_reports();
          wait_idle();
          compare_dump(int'(ev[1]), int'(ev[2]), "state");
        end
        EVENT_TICK: begin
          for (int i = 0; i < int'(ev[1]); i++) begin
            @(negedge clk);
            period_tick = 1'b1;
            @(negedge clk);
            period_tick = 1'b0;
          end
        end
        EVENT_SWITCH_DURING_SCAN: begin
          switch_pending = 1;
          switch_addr = ev[3][9:0];
          switch_data = ev[4];
        end
        EVENT_SWEEP: begin
          run_sweep(int'(ev[1]), ev[2], int'(ev[3]), ev[4][9:0], ev[5], int'(ev[6][15:0]), int'(ev[6][31:16]),
                    int'(ev[7][15:0]), int'(ev[7][31:16]));
        end
        default: begin
          errors++;
          $display("ERROR unknown event %0d", ev[0]);
        end
      endcase
    end

    wait_reports();
    wait_idle();
    check("reports counted", stat_updates, 32'(reports_seen));
    if (errors == 0) begin
      $display("longest NCO answer for a channel not in flight: %0d cycles", nco_worst);
      $display("tracker: %0d passed, 0 failed (%0d reports, %0d cycles)", checks, reports_seen, cycle);
      $finish;
    end else begin
      $display("tracker: %0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "tracker testbench failed");
    end
  end

  // ------------------------------------------------------------------
  // A state write in every cycle of one update's window. A write presented
  // before the NCO request is taken up is used by the update; a later one
  // is held and lands after the write-back.
  task automatic run_sweep(input int chan, input logic [31:0] period, input int block,
                           input logic [9:0] address, input logic [31:0] value,
                           input int held_report, input int held_dump,
                           input int used_report, input int used_dump);
    int restore;
    int used_count;
    int held_count;
    logic [31:0] phase;
    logic [31:0] freq;
    logic [31:0] rate;
    logic [15:0] tau;
    longint start;
    longint take_up;
    restore = used_dump + 1;
    used_count = 0;
    held_count = 0;
    for (int offset = -4; offset < 1400; offset++) begin
      // restore the channel, CONTROL last
      wait_idle();
      for (int w = 1; w < 16; w++) begin
        config_write(TARGET_CHAN_STATE, 10'(16 * chan + w), dumps[restore * 16 + w]);
      end
      config_write(TARGET_CHAN_STATE, 10'(16 * chan), dumps[restore * 16]);
      wait_idle();

      keep_report = 1'b1;
      kept_words = 0;
      @(negedge clk);
      start = cycle;
      fork
        begin
          nco_request(chan, period, WAIT_LIMIT, phase, freq, rate, tau);
          take_up = nco_rsp_cycle - NCO_LATENCY;
          start_job(JOB_CHANNEL, chan, period);
          readout(block);
        end
        inject_at(start + longint'(offset), address, value);
      join
      wait_idle();
      keep_report = 1'b0;
      check($sformatf("merge offset %0d report", offset), 32'(kept_words), 32'd6);
      for (int i = 0; i < 6; i++) begin
        check($sformatf("merge offset %0d report word %0d", offset, i), kept[i],
              reports[((injected_cycle <= take_up) ? used_report : held_report) * 6 + i]);
      end
      if (injected_cycle <= take_up) begin
        used_count++;
      end else begin
        held_count++;
      end
      compare_dump(chan, (injected_cycle <= take_up) ? used_dump : held_dump,
                   $sformatf("merge offset %0d", offset));
    end
    $display("merge sweep: %0d writes used by the update, %0d held to its write-back", used_count, held_count);
    check("merge sweep saw both outcomes", 32'((used_count > 0) && (held_count > 0)), 32'd1);
  endtask

endmodule
