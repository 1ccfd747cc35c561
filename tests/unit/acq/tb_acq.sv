// Correlator unit testbench: the engine, the port and the memories around trk_acq
`timescale 1ns / 1ps
module tb;
  import trk_pkg::*;

  // case file sizes
  localparam int MAX_EVENTS = 64;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_SPECTRA = 16;
  localparam int MAX_HYPOTHESES = 48;
  localparam int MAX_REPORTS = 16;

  // job timeline, as the case generator assumes it
  localparam int S0_LATEST = 3;
  localparam int SYNC_WRITE_OFFSET = 900;
  localparam int READOUT_OFFSET = 1040;
  localparam int JOB_LENGTH = 1170;
  // stage-0 request to the registered memory request
  localparam int READ_OFFSET = SRC_LATENCY - SRAM_READ_LATENCY - 4;

  localparam int EVENT_CHANNEL = 1;
  localparam int EVENT_SYNC = 2;
  localparam int EVENT_HYPOTHESIS = 3;
  localparam int EVENT_ENABLE = 4;
  localparam int EVENT_THRESHOLD = 5;
  localparam int EVENT_REPLICA_UPDATE = 6;
  localparam int EVENT_REPLICA_CHECK = 7;
  localparam int EVENT_END = 8;
  localparam int EVENT_RATE_START = 9;

  // cases
  logic [31:0] config_words [7];
  logic [31:0] counts [8];
  logic [31:0] events [MAX_EVENTS * 5];
  logic [31:0] initial_writes [MAX_WRITES * 2];
  logic [31:0] update_writes [MAX_WRITES * 2];
  logic [31:0] spectra [MAX_SPECTRA * 256];
  logic [31:0] products [MAX_HYPOTHESES * 256];
  logic [31:0] readouts [MAX_HYPOTHESES * 256];
  logic [31:0] results [MAX_HYPOTHESES * 4];
  logic [31:0] reports [MAX_REPORTS * 6];
  logic [31:0] replica_final [512];

  // clock, gate and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clk_acq;
  logic gate_latch;
  logic gate_enable;

  always #5 clk = ~clk;

  // unit ports
  logic acq_busy;
  logic cfg_acq_en = 1'b0;
  logic [7:0] cfg_acq_shift_min;
  logic [7:0] cfg_acq_shift_count;
  logic [1:0] cfg_acq_seq_mask;
  logic [31:0] cfg_acq_rate_start;
  logic [31:0] cfg_acq_rate_step;
  logic [5:0] cfg_acq_rate_count;
  logic [15:0] cfg_acq_threshold;
  logic job_start = 1'b0;
  logic [1:0] job_kind = JOB_CHANNEL;
  logic [31:0] job_period = '0;
  logic acq_ready;
  logic [31:0] sync_rate;
  logic s0_req = 1'b0;
  logic [6:0] s0_index = '0;
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic ro_valid = 1'b0;
  logic [1:0] ro_kind = JOB_CHANNEL;
  logic [6:0] ro_k = '0;
  logic [31:0] ro_lo = '0;
  logic [31:0] ro_hi = '0;
  logic sync_wr_en = 1'b0;
  logic [7:0] sync_wr_addr = '0;
  logic [31:0] sync_wr_data = '0;
  logic cfgw_valid = 1'b0;
  logic [1:0] cfgw_target = TARGET_REGISTERS;
  logic [9:0] cfgw_addr = '0;
  logic [31:0] cfgw_data = '0;
  logic cfgw_ready;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic rpt_last;
  logic rpt_ready = 1'b0;
  logic [31:0] stat_hypotheses;
  logic [15:0] stat_detections;
  logic engine_active = 1'b0;

  logic sync_p0_en, sync_p0_we, sync_p1_en;
  logic [7:0] sync_p0_addr, sync_p1_addr;
  logic [31:0] sync_p0_wdata, sync_p0_rdata, sync_p1_rdata;
  logic replica_p0_en, replica_p0_we, replica_p1_en;
  logic [8:0] replica_p0_addr, replica_p1_addr;
  logic [31:0] replica_p0_wdata, replica_p0_rdata, replica_p1_rdata;

  // clock gate as the top level builds it
  assign gate_enable = engine_active | acq_busy | (cfgw_valid & (cfgw_target == TARGET_REPLICA));

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign clk_acq = clk & gate_latch;

  trk_acq u_dut (
    .clk(clk_acq),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .busy(acq_busy),
    .cfg_acq_en(cfg_acq_en),
    .cfg_acq_shift_min(cfg_acq_shift_min),
    .cfg_acq_shift_count(cfg_acq_shift_count),
    .cfg_acq_seq_mask(cfg_acq_seq_mask),
    .cfg_acq_rate_start(cfg_acq_rate_start),
    .cfg_acq_rate_step(cfg_acq_rate_step),
    .cfg_acq_rate_count(cfg_acq_rate_count),
    .cfg_acq_threshold(cfg_acq_threshold),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_period(job_period),
    .acq_ready(acq_ready),
    .sync_rate(sync_rate),
    .s0_req(s0_req),
    .s0_index(s0_index),
    .s0_a(s0_a),
    .s0_b(s0_b),
    .ro_valid(ro_valid),
    .ro_kind(ro_kind),
    .ro_k(ro_k),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .sync_wr_en(sync_wr_en),
    .sync_wr_addr(sync_wr_addr),
    .sync_wr_data(sync_wr_data),
    .cfgw_valid(cfgw_valid),
    .cfgw_target(cfgw_target),
    .cfgw_addr(cfgw_addr),
    .cfgw_data(cfgw_data),
    .cfgw_ready(cfgw_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .stat_hypotheses(stat_hypotheses),
    .stat_detections(stat_detections),
    .sync_p0_en(sync_p0_en),
    .sync_p0_we(sync_p0_we),
    .sync_p0_addr(sync_p0_addr),
    .sync_p0_wdata(sync_p0_wdata),
    .sync_p0_rdata(sync_p0_rdata),
    .sync_p1_en(sync_p1_en),
    .sync_p1_addr(sync_p1_addr),
    .sync_p1_rdata(sync_p1_rdata),
    .replica_p0_en(replica_p0_en),
    .replica_p0_we(replica_p0_we),
    .replica_p0_addr(replica_p0_addr),
    .replica_p0_wdata(replica_p0_wdata),
    .replica_p0_rdata(replica_p0_rdata),
    .replica_p1_en(replica_p1_en),
    .replica_p1_addr(replica_p1_addr),
    .replica_p1_rdata(replica_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_sync (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(sync_p0_en),
    .p0_we(sync_p0_we),
    .p0_mask(4'hf),
    .p0_addr(sync_p0_addr),
    .p0_wdata(sync_p0_wdata),
    .p0_rdata(sync_p0_rdata),
    .p1_en(sync_p1_en),
    .p1_addr(sync_p1_addr),
    .p1_rdata(sync_p1_rdata)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_replica (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(replica_p0_en),
    .p0_we(replica_p0_we),
    .p0_mask(4'hf),
    .p0_addr(replica_p0_addr),
    .p0_wdata(replica_p0_wdata),
    .p0_rdata(replica_p0_rdata),
    .p1_en(replica_p1_en),
    .p1_addr(replica_p1_addr),
    .p1_rdata(replica_p1_rdata)
  );

  // bookkeeping
  int now = 0;
  int errors = 0;
  bit running = 1'b0;
  bit verbose = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endtask

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6 - i];
    end
  endfunction

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = value[7 - i];
    end
  endfunction

  // schedule of the engine model
  int event_index = 0;
  int event_time = 0;
  int active_until = -1;
  int job_cycle = -1000;
  int s0_begin = -1000;
  int s0_hypothesis = -1;
  // a readout can still run when the next job starts
  int readout_begin [2] = '{-1000, -1000};
  int readout_hypothesis [2] = '{-1, -1};
  int readout_slot = 0;
  int write_begin = -1000;
  int write_spectrum = 0;
  int hypotheses_started = 0;
  int spectra_started = 0;
  bit end_seen = 1'b0;

  // expectations by cycle
  bit product_due [16];
  int product_hypothesis [16];
  int product_n [16];
  bit read_due [16];

  // configuration writes
  int writer_phase = 0;
  int writer_index = 0;
  bit writer_transfer = 1'b0;
  int held_cycles = 0;
  int gated_cycles = 0;

  // checks done
  int products_checked = 0;
  int results_checked = 0;
  int report_words = 0;
  bit report_waiting = 1'b0;
  logic [31:0] report_held;

  always @(negedge clk) begin
    if (running) begin
      check_cycle();
      drive_cycle();
      take_transfers();
      now++;
    end
  end

  task automatic check_cycle();
    int slot;
    slot = now % 16;

    // products exactly SRC_LATENCY cycles after the request
    if (product_due[slot]) begin
      int base;
      base = product_hypothesis[slot] * 256 + product_n[slot];
      if (s0_a !== products[base] || s0_b !== products[base + 128]) begin
        fail($sformatf("hypothesis %0d product %0d: got %08h %08h, expected %08h %08h", product_hypothesis[slot],
                       product_n[slot], s0_a, s0_b, products[base], products[base + 128]));
      end
      products_checked++;
      product_due[slot] = 1'b0;
    end

    // memory reads only for hypothesis requests, at their fixed place
    if (sync_p1_en !== read_due[slot] || replica_p1_en !== read_due[slot]) begin
      fail($sformatf("lane reads %0b %0b, expected %0b", sync_p1_en, replica_p1_en, read_due[slot]));
    end
    read_due[slot] = 1'b0;

    // peak search and detection results
    if (u_dut.result_valid) begin
      int base;
      base = results_checked * 4;
      if (results_checked >= hypotheses_started) begin
        fail("a result without a hypothesis");
      end else if ({16'h0000, u_dut.peak} !== results[base] || {24'h000000, u_dut.peak_position} !== results[base + 1]
                   || {8'h00, u_dut.noise_sum} !== results[base + 2]
                   || {31'd0, u_dut.result_detected} !== results[base + 3]) begin
        fail($sformatf("result %0d: peak %0d at %0d, noise %0d, detected %0b; expected %0d at %0d, %0d, %0d",
                       results_checked, u_dut.peak, u_dut.peak_position, u_dut.noise_sum, u_dut.result_detected,
                       results[base], results[base + 1], results[base + 2], results[base + 3]));
      end
      if (verbose) begin
        $display("cycle %0d: result %0d peak %0d at %0d, noise %0d, detected %0b", now, results_checked, u_dut.peak,
                 u_dut.peak_position, u_dut.noise_sum, u_dut.result_detected);
      end
      results_checked++;
    end

    // the sync spectrum is ready after its last write
    if (now > write_begin - SYNC_WRITE_OFFSET && now < write_begin + 256 && acq_ready !== 1'b0) begin
      fail("acq_ready during a sync job");
    end
    if (now == write_begin + 256 && acq_ready !== (cfg_acq_en & (|cfg_acq_seq_mask))) begin
      fail("acq_ready after the sync job's last write");
    end

    // a report word stays until accepted
    if (report_waiting && (!rpt_valid || rpt_data !== report_held)) begin
      fail("report word changed before it was accepted");
    end

    if (!gate_latch) begin
      gated_cycles++;
    end
  endtask

  // handshakes of this cycle, with the inputs just driven
  task automatic take_transfers();
    report_waiting = rpt_valid & ~rpt_ready;
    report_held = rpt_data;
    if (rpt_valid && rpt_ready) begin
      if (report_words >= int'(counts[5]) * 6) begin
        fail($sformatf("unexpected report word %08h", rpt_data));
      end else if (rpt_data !== reports[report_words] || rpt_last !== (report_words % 6 == 5)) begin
        fail($sformatf("report word %0d: got %08h last %0b, expected %08h", report_words, rpt_data, rpt_last,
                       reports[report_words]));
      end
      report_words++;
    end

    writer_transfer = cfgw_valid & ((cfgw_target != TARGET_REPLICA) | cfgw_ready);
    if (cfgw_valid && cfgw_target == TARGET_REPLICA && !cfgw_ready) begin
      held_cycles++;
    end
  endtask

  task automatic drive_cycle();
    job_start = 1'b0;
    rpt_ready = ($urandom_range(0, 1) == 1);
    run_events();
    drive_stage0();
    drive_readout();
    drive_sync_writes();
    drive_writer();
    engine_active = engine_busy();
  endtask

  // The engine's activity, narrowed to the cycles in which it sends the
  // unit requests, readout words or sync writes, so that everything after
  // them runs on the unit's own busy.
  function automatic logic engine_busy();
    logic active;
    active = (now >= job_cycle) && (now < s0_begin + 128);
    active |= (now >= write_begin) && (now < write_begin + 256);
    for (int slot = 0; slot < 2; slot++) begin
      active |= (now >= readout_begin[slot]) && (now < readout_begin[slot] + 128);
    end
    return active;
  endfunction

  task automatic start_job(input logic [1:0] kind);
    job_start = 1'b1;
    job_kind = kind;
    job_period = events[event_index * 5 + 2];
    // the first request may come with job_start or a few cycles later
    s0_begin = now + $urandom_range(0, S0_LATEST);
    s0_hypothesis = (kind == JOB_HYPOTHESIS) ? hypotheses_started : -1;
    if (kind != JOB_SYNC) begin
      readout_begin[readout_slot] = now + READOUT_OFFSET;
      readout_hypothesis[readout_slot] = s0_hypothesis;
      readout_slot = 1 - readout_slot;
    end
    job_cycle = now;
    active_until = now + JOB_LENGTH;
  endtask

  task automatic run_events();
    while (!end_seen && event_index < int'(counts[0]) && now == event_time + int'(events[event_index * 5 + 1])) begin
      int kind;
      int argument;
      kind = int'(events[event_index * 5]);
      argument = int'(events[event_index * 5 + 3]);
      event_time = now;
      if (verbose) begin
        $display("cycle %0d: event %0d kind %0d argument %08h", now, event_index, kind, argument);
      end
      if (acq_ready !== events[event_index * 5 + 4][0]) begin
        fail($sformatf("event %0d: acq_ready %0b, expected %0b", event_index, acq_ready, events[event_index * 5 + 4][0]));
      end
      case (kind)
        EVENT_CHANNEL: begin
          start_job(JOB_CHANNEL);
        end
        EVENT_SYNC: begin
          if (sync_rate !== events[event_index * 5 + 3]) begin
            fail($sformatf("sync rate %08h, expected %08h", sync_rate, events[event_index * 5 + 3]));
          end
          start_job(JOB_SYNC);
          write_begin = now + SYNC_WRITE_OFFSET;
          write_spectrum = spectra_started;
          spectra_started++;
        end
        EVENT_HYPOTHESIS: begin
          start_job(JOB_HYPOTHESIS);
          hypotheses_started++;
        end
        EVENT_ENABLE: begin
          cfg_acq_en = argument[0];
        end
        EVENT_THRESHOLD: begin
          cfg_acq_threshold = argument[15:0];
        end
        EVENT_RATE_START: begin
          cfg_acq_rate_start = argument;
        end
        EVENT_REPLICA_UPDATE: begin
          writer_phase = 2;
          writer_index = 0;
        end
        EVENT_REPLICA_CHECK: begin
          if (writer_phase != 0) begin
            fail("replica update still running");
          end
        end
        default: begin
          end_seen = 1'b1;
        end
      endcase
      event_index++;
    end
  endtask

  task automatic drive_stage0();
    int n;
    n = now - s0_begin;
    if (n >= 0 && n < 128) begin
      s0_req = 1'b1;
      s0_index = 7'(n);
      if (s0_hypothesis >= 0) begin
        product_due[(now + SRC_LATENCY) % 16] = 1'b1;
        product_hypothesis[(now + SRC_LATENCY) % 16] = s0_hypothesis;
        product_n[(now + SRC_LATENCY) % 16] = n;
        read_due[(now + READ_OFFSET) % 16] = 1'b1;
      end
    end else begin
      s0_req = 1'b0;
      s0_index = 7'($urandom);
    end
  endtask

  task automatic drive_readout();
    ro_valid = 1'b0;
    ro_kind = 2'($urandom);
    ro_lo = $urandom;
    ro_hi = $urandom;
    for (int slot = 0; slot < 2; slot++) begin
      int w;
      w = now - readout_begin[slot];
      if (w >= 0 && w < 128) begin
        logic [6:0] k;
        k = bitrev7(7'(w));
        ro_valid = 1'b1;
        ro_k = k;
        ro_kind = JOB_CHANNEL;
        if (readout_hypothesis[slot] >= 0) begin
          ro_kind = JOB_HYPOTHESIS;
          ro_lo = readouts[readout_hypothesis[slot] * 256 + int'(k)];
          ro_hi = readouts[readout_hypothesis[slot] * 256 + int'(k) + 128];
        end
      end
    end
  endtask

  task automatic drive_sync_writes();
    int i;
    i = now - write_begin;
    if (i >= 0 && i < 256) begin
      logic [7:0] address;
      address = bitrev8(8'(i));
      sync_wr_en = 1'b1;
      sync_wr_addr = address;
      sync_wr_data = spectra[write_spectrum * 256 + int'(address)];
    end else begin
      sync_wr_en = 1'b0;
      sync_wr_addr = 8'($urandom);
      sync_wr_data = $urandom;
    end
  endtask

  // Replica writes are held while the correlator reads; writes for another
  // target are taken by the other unit in one cycle.
  task automatic drive_writer();
    int total;
    logic [31:0] command;
    logic [31:0] data;
    if (writer_transfer) begin
      writer_index++;
    end
    total = (writer_phase == 1) ? int'(counts[1]) : int'(counts[2]);
    if (writer_phase != 0 && writer_index >= total) begin
      writer_phase = 0;
    end
    if (writer_phase == 0 || ((!cfgw_valid || writer_transfer) && $urandom_range(0, 3) == 0)) begin
      cfgw_valid = 1'b0;
    end else begin
      command = (writer_phase == 1) ? initial_writes[writer_index * 2] : update_writes[writer_index * 2];
      data = (writer_phase == 1) ? initial_writes[writer_index * 2 + 1] : update_writes[writer_index * 2 + 1];
      cfgw_valid = 1'b1;
      cfgw_target = command[17:16];
      cfgw_addr = command[9:0];
      cfgw_data = data;
    end
  endtask

  initial begin
    string cases;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/acq";
    end
    $readmemh({cases, "/config.hex"}, config_words);
    $readmemh({cases, "/counts.hex"}, counts);
    $readmemh({cases, "/events.hex"}, events);
    $readmemh({cases, "/initial_writes.hex"}, initial_writes);
    $readmemh({cases, "/update_writes.hex"}, update_writes);
    $readmemh({cases, "/spectra.hex"}, spectra);
    $readmemh({cases, "/products.hex"}, products);
    $readmemh({cases, "/readouts.hex"}, readouts);
    $readmemh({cases, "/results.hex"}, results);
    $readmemh({cases, "/reports.hex"}, reports);
    $readmemh({cases, "/replica.hex"}, replica_final);

    cfg_acq_shift_min = config_words[0][7:0];
    cfg_acq_shift_count = config_words[1][7:0];
    cfg_acq_seq_mask = config_words[2][1:0];
    cfg_acq_rate_start = config_words[3];
    cfg_acq_rate_step = config_words[4];
    cfg_acq_rate_count = config_words[5][5:0];
    cfg_acq_threshold = config_words[6][15:0];

    // reset, then the initial replica load with the engine idle
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (acq_busy !== 1'b0 || rpt_valid !== 1'b0 || acq_ready !== 1'b0) begin
      fail("control outputs after reset");
    end
    writer_phase = 1;
    running = 1'b1;
    wait (writer_phase == 0);
    @(negedge clk);
    event_time = now;

    // the job script, then the unit must go idle
    wait (end_seen);
    wait (now > active_until + 100 && !acq_busy);
    @(negedge clk);
    running = 1'b0;

    if (products_checked != int'(counts[4]) * 128) begin
      fail($sformatf("%0d products checked, expected %0d", products_checked, counts[4] * 128));
    end
    if (results_checked != int'(counts[4])) begin
      fail($sformatf("%0d results, expected %0d", results_checked, counts[4]));
    end
    if (report_words != int'(counts[5]) * 6) begin
      fail($sformatf("%0d report words, expected %0d", report_words, counts[5] * 6));
    end
    if (stat_hypotheses !== counts[6] || {16'h0000, stat_detections} !== counts[7]) begin
      fail($sformatf("statistics %0d hypotheses, %0d detections; expected %0d, %0d", stat_hypotheses,
                     stat_detections, counts[6], counts[7]));
    end
    for (int i = 0; i < 512; i++) begin
      if (u_replica.g_32x512.u_macro.mem[i] !== replica_final[i]) begin
        fail($sformatf("replica word %0d: %08h, expected %08h", i, u_replica.g_32x512.u_macro.mem[i],
                       replica_final[i]));
      end
    end
    if (held_cycles == 0 || gated_cycles == 0) begin
      fail($sformatf("no replica write was held (%0d) or the clock never stopped (%0d)", held_cycles,
                     gated_cycles));
    end

    $display("%0d cycles, %0d products, %0d results, %0d report words, %0d held write cycles, %0d gated cycles",
             now, products_checked, results_checked, report_words, held_cycles, gated_cycles);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "timeout at cycle %0d", now);
  end

endmodule
