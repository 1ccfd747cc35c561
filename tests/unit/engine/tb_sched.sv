// Sequencer queue rules, directed, with the real engine behind it
`timescale 1ns / 1ps

module tb;
  import trk_pkg::*;

  // engine timing seen from the sequencer
  localparam int JOB_SLOTS = 1024;
  localparam int SYNC_SLOTS = 1152;
  localparam int FIRST_SLOT = 10;
  localparam int SYNC_GAP = 24;
  localparam int TAIL_LIMIT = 40;
  localparam logic [31:0] SYNC_RATE = 32'h0123_4567;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      $error("cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // sequencer inputs
  logic cfg_run = 1'b0;
  logic cfg_acq_en = 1'b1;
  logic [15:0] cfg_slot_valid = '0;
  logic [63:0] cfg_slot_map = '0;
  logic tb_locked = 1'b0;
  logic tb_period_tick = 1'b0;
  logic [31:0] tb_period = '0;
  logic win_req_ready = 1'b0;
  logic win_done_valid = 1'b0;
  logic win_done_sync = 1'b0;
  logic [1:0] win_done_slot = '0;
  logic [3:0] win_done_chan = '0;
  logic [31:0] win_done_period = '0;
  logic [15:0] chan_active = '0;
  logic [143:0] chan_offset = '0;
  logic pullin_valid = 1'b0;
  logic [3:0] pullin_chan = '0;
  logic coast_ready = 1'b0;
  logic nco_rsp_valid = 1'b0;
  logic [31:0] nco_phase = '0;
  logic [31:0] nco_freq = '0;
  logic [31:0] nco_rate = '0;
  logic [15:0] nco_tau = '0;
  logic acq_ready = 1'b1;
  logic ramp_busy = 1'b0;

  logic win_req_valid;
  logic [3:0] win_req_chan;
  logic [8:0] win_req_offset;
  logic coast_valid;
  logic [3:0] coast_chan;
  logic [31:0] coast_period;
  logic nco_req_valid;
  logic [3:0] nco_req_chan;
  logic [31:0] nco_req_period;
  logic job_start;
  logic job_ready;
  logic [1:0] job_kind;
  logic [1:0] job_slot;
  logic [3:0] job_chan;
  logic [31:0] job_period;
  logic [31:0] job_phase;
  logic [31:0] job_freq;
  logic [31:0] job_rate;
  logic [15:0] job_tau;
  logic ro_busy;
  logic engine_active;

  trk_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_run(cfg_run),
    .cfg_acq_en(cfg_acq_en),
    .cfg_slot_valid(cfg_slot_valid),
    .cfg_slot_map(cfg_slot_map),
    .tb_locked(tb_locked),
    .tb_period_tick(tb_period_tick),
    .tb_period(tb_period),
    .tb_symbol(8'd0),
    .win_req_valid(win_req_valid),
    .win_req_ready(win_req_ready),
    .win_req_chan(win_req_chan),
    .win_req_offset(win_req_offset),
    .win_done_valid(win_done_valid),
    .win_done_sync(win_done_sync),
    .win_done_slot(win_done_slot),
    .win_done_chan(win_done_chan),
    .win_done_period(win_done_period),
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
    .acq_sync_rate(SYNC_RATE),
    .acq_ready(acq_ready),
    .job_start(job_start),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .job_slot(job_slot),
    .job_chan(job_chan),
    .job_period(job_period),
    .job_phase(job_phase),
    .job_freq(job_freq),
    .job_rate(job_rate),
    .job_tau(job_tau),
    .ro_busy(ro_busy),
    .ramp_busy(ramp_busy),
    .engine_active(engine_active)
  );

  // ------------------------------------------------------------------
  // engine on its gated clock; its operands and bank data do not matter here
  logic fft_busy;
  logic gate_open;
  logic clk_fft;
  logic ro_valid;
  logic [1:0] ro_kind;
  logic s0_req;
  logic sync_wr_en;

  always_latch begin
    if (!clk) begin
      gate_open = fft_busy | engine_active;
    end
  end

  assign clk_fft = clk & gate_open;

  trk_fft u_fft (
    .clk(clk_fft),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .busy(fft_busy),
    .job_start(job_start),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .s0_req(s0_req),
    .s0_index(),
    .s0_rot_a(32'd0),
    .s0_rot_b(32'd0),
    .s0_acq_a(32'd0),
    .s0_acq_b(32'd0),
    .ro_valid(ro_valid),
    .ro_busy(ro_busy),
    .ro_kind(ro_kind),
    .ro_k(),
    .ro_lo(),
    .ro_hi(),
    .sync_wr_en(sync_wr_en),
    .sync_wr_addr(),
    .sync_wr_data(),
    .bank0_p0_en(),
    .bank0_p0_we(),
    .bank0_p0_addr(),
    .bank0_p0_wdata(),
    .bank0_p1_en(),
    .bank0_p1_addr(),
    .bank0_p1_rdata(32'd0),
    .bank1_p0_en(),
    .bank1_p0_we(),
    .bank1_p0_addr(),
    .bank1_p0_wdata(),
    .bank1_p1_en(),
    .bank1_p1_addr(),
    .bank1_p1_rdata(32'd0)
  );

  // rotator timing ramp, busy from the second channel bin to 6 cycles after the last
  int ramp_left = 0;

  always @(posedge clk) begin
    if (ro_valid && ro_kind == JOB_CHANNEL) begin
      ramp_left <= 6;
    end else if (ramp_left > 0) begin
      ramp_left <= ramp_left - 1;
    end
    ramp_busy <= (ro_valid && ro_kind == JOB_CHANNEL) || ramp_left > 1;
  end

  // tracker: NCO values after a delay, naming the channel and period
  int nco_delay = 12;
  int nco_wait = 0;
  int nco_requests = 0;

  function automatic logic [31:0] phase_of(logic [3:0] chan, logic [31:0] period);
    return {4'h7, chan, period[23:0]};
  endfunction

  always @(posedge clk) begin
    nco_rsp_valid <= 1'b0;
    if (nco_req_valid && !nco_rsp_valid) begin
      if (nco_wait == 0) begin
        nco_requests++;
      end
      if (nco_wait >= nco_delay) begin
        nco_rsp_valid <= 1'b1;
        nco_phase <= phase_of(nco_req_chan, nco_req_period);
        nco_freq <= ~phase_of(nco_req_chan, nco_req_period);
        nco_rate <= {nco_req_period[15:0], 12'h0, nco_req_chan};
        nco_tau <= {nco_req_chan, nco_req_period[11:0]};
        nco_wait <= 0;
      end else begin
        nco_wait <= nco_wait + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // job log
  int jobs = 0;
  int log_cycle [256];
  logic [1:0] log_kind [256];
  logic [1:0] log_slot [256];
  logic [3:0] log_chan [256];
  logic [31:0] log_period [256];
  logic [31:0] log_phase [256];
  logic [31:0] log_freq [256];
  logic [31:0] log_rate [256];
  logic [15:0] log_tau [256];
  int rotator_busy_cycle = 0;
  int idle_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && job_start) begin
      check(engine_active, "job_start without engine_active");
      log_cycle[jobs] = cycle;
      log_kind[jobs] = job_kind;
      log_slot[jobs] = job_slot;
      log_chan[jobs] = job_chan;
      log_period[jobs] = job_period;
      log_phase[jobs] = job_phase;
      log_freq[jobs] = job_freq;
      log_rate[jobs] = job_rate;
      log_tau[jobs] = job_tau;
      jobs++;
    end
    if (ro_busy || ramp_busy) begin
      rotator_busy_cycle = cycle;
    end
    if (rst_n && (s0_req || ro_valid || sync_wr_en || ramp_busy) && !engine_active) begin
      $error("cycle %0d: the engine sends to a unit whose clock may be off", cycle);
      errors++;
    end
    if (fft_busy || engine_active) begin
      idle_cycle = cycle + 1;
    end
  end

  function automatic int job_end(int job);
    return log_cycle[job] + FIRST_SLOT + ((log_kind[job] == JOB_SYNC) ? SYNC_SLOTS : JOB_SLOTS) - 1;
  endfunction

  // ------------------------------------------------------------------
  // stimulus
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic period_tick();
    tb_period = tb_period + 1;
    tb_period_tick = 1'b1;
    next_cycle();
    tb_period_tick = 1'b0;
  endtask

  task automatic window_done(logic sync, logic [1:0] slot, logic [3:0] chan, logic [31:0] period);
    win_done_valid = 1'b1;
    win_done_sync = sync;
    win_done_slot = slot;
    win_done_chan = chan;
    win_done_period = period;
    next_cycle();
    win_done_valid = 1'b0;
  endtask

  task automatic wait_jobs(int count);
    int limit;
    limit = cycle + 20000;
    while (jobs < count && cycle < limit) begin
      next_cycle();
    end
    check(jobs >= count, $sformatf("%0d jobs started, expected %0d", jobs, count));
  endtask

  task automatic wait_idle();
    while (fft_busy || engine_active) begin
      next_cycle();
    end
  endtask

  task automatic expect_job(int job, logic [1:0] kind, logic [1:0] slot, logic [3:0] chan, logic [31:0] period);
    check(log_kind[job] == kind, $sformatf("job %0d kind %0d, expected %0d", job, log_kind[job], kind));
    if (kind != JOB_HYPOTHESIS) begin
      check(log_slot[job] == slot, $sformatf("job %0d slot %0d, expected %0d", job, log_slot[job], slot));
    end
    if (kind == JOB_CHANNEL) begin
      check(log_chan[job] == chan, $sformatf("job %0d channel %0d, expected %0d", job, log_chan[job], chan));
      check(log_phase[job] == phase_of(chan, period) && log_freq[job] == ~phase_of(chan, period)
            && log_rate[job] == {period[15:0], 12'h0, chan} && log_tau[job] == {chan, period[11:0]},
            $sformatf("job %0d NCO values of another window", job));
    end else begin
      check(log_phase[job] == 0 && log_freq[job] == 0 && log_tau[job] == 0,
            $sformatf("job %0d carries NCO values", job));
    end
    if (kind == JOB_SYNC) begin
      check(log_rate[job] == SYNC_RATE, $sformatf("sync job %0d rate %08x", job, log_rate[job]));
    end
    check(log_period[job] == period, $sformatf("job %0d period %0d, expected %0d", job, log_period[job], period));
  endtask

  task automatic expect_start(int job, int earliest, string rule);
    check(log_cycle[job] == earliest, $sformatf("job %0d started in cycle %0d, %s gives %0d", job, log_cycle[job],
                                                  rule, earliest));
  endtask

  initial begin
    int first;

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    // nothing starts before the time base is locked and running
    window_done(1'b0, 2'd0, 4'd3, 32'd0);
    period_tick();
    wait_cycles(50);
    check(jobs == 0 && !engine_active && !nco_req_valid, "activity while stopped");

    cfg_run = 1'b1;
    tb_locked = 1'b1;
    tb_period = 32'd9;
    wait_cycles(2);

    // a channel job, then a hypothesis straight after its last slot
    window_done(1'b0, 2'd0, 4'd3, 32'd10);
    wait_jobs(1);
    period_tick();
    wait_jobs(2);
    expect_job(0, JOB_CHANNEL, 2'd0, 4'd3, 32'd10);
    expect_job(1, JOB_HYPOTHESIS, 2'd0, 4'd0, tb_period);
    expect_start(1, job_end(0) - FIRST_SLOT + 1, "a channel followed by a due hypothesis");

    // sync before channel before hypothesis, oldest channel first, and a
    // channel with no hypothesis due waits for the rotator
    window_done(1'b0, 2'd1, 4'd5, 32'd11);
    window_done(1'b0, 2'd2, 4'd6, 32'd12);
    window_done(1'b1, 2'd3, 4'd0, 32'd12);
    period_tick();
    wait_jobs(6);
    expect_job(2, JOB_SYNC, 2'd3, 4'd0, tb_period);
    expect_start(2, job_end(1) - FIRST_SLOT + 1, "back to back after a hypothesis");
    expect_job(3, JOB_CHANNEL, 2'd1, 4'd5, 32'd11);
    expect_start(3, job_end(2) - FIRST_SLOT + 1, "back to back after a sync job");
    expect_job(4, JOB_HYPOTHESIS, 2'd0, 4'd0, tb_period);
    expect_start(4, job_end(3) - FIRST_SLOT + 1, "a channel followed by a due hypothesis");
    expect_job(5, JOB_CHANNEL, 2'd2, 4'd6, 32'd12);
    expect_start(5, job_end(4) - FIRST_SLOT + 1, "back to back after a hypothesis");
    wait_idle();
    check(jobs == 6, "a job with nothing queued");

    // channel after channel waits for the readout to leave the rotator
    window_done(1'b0, 2'd0, 4'd7, 32'd13);
    window_done(1'b0, 2'd1, 4'd8, 32'd14);
    wait_jobs(8);
    expect_job(6, JOB_CHANNEL, 2'd0, 4'd7, 32'd13);
    expect_job(7, JOB_CHANNEL, 2'd1, 4'd8, 32'd14);
    check(log_cycle[7] > job_end(6) + 128, "second channel job during the first one's readout");
    expect_start(7, rotator_busy_cycle + 2, "the rotator's release");

    // a hypothesis after a sync job keeps the gap after its last slot
    wait_idle();
    window_done(1'b1, 2'd2, 4'd0, 32'd14);
    wait_cycles(20);
    period_tick();
    wait_jobs(10);
    expect_job(8, JOB_SYNC, 2'd2, 4'd0, tb_period - 1);
    expect_job(9, JOB_HYPOTHESIS, 2'd0, 4'd0, tb_period);
    expect_start(9, job_end(8) + SYNC_GAP, "the sync gap");

    // the tail ends and the engine clock stops
    wait_idle();
    check(idle_cycle - job_end(9) - 128 < TAIL_LIMIT + 20, "engine_active held too long after the last readout");

    // the credit count saturates at three
    first = jobs;
    window_done(1'b1, 2'd3, 4'd0, 32'd15);
    wait_jobs(first + 1);
    for (int i = 0; i < 5; i++) begin
      period_tick();
    end
    wait_jobs(first + 4);
    wait_idle();
    check(jobs == first + 4, $sformatf("%0d hypotheses from 5 periods, expected 3", jobs - first - 1));

    // a sync job with nothing after it still has its spectrum writes covered
    window_done(1'b1, 2'd0, 4'd0, 32'd16);
    wait_jobs(first + 5);
    wait_idle();
    first = jobs;

    // no credit while the spectrum is missing
    acq_ready = 1'b0;
    cfg_acq_en = 1'b0;
    wait_cycles(2);
    cfg_acq_en = 1'b1;
    period_tick();
    period_tick();
    wait_cycles(100);
    check(jobs == first && !engine_active, "a hypothesis without a spectrum");
    acq_ready = 1'b1;
    wait_cycles(20);
    check(jobs == first, "a credit from a period without a spectrum");

    // dropping RUN clears the queue, and a request already made is answered and dropped
    nco_delay = 200;
    period_tick();
    wait_jobs(first + 1);
    window_done(1'b0, 2'd0, 4'd9, 32'd20);
    window_done(1'b1, 2'd1, 4'd0, 32'd20);
    period_tick();
    wait_cycles(5);
    check(nco_req_valid, "no NCO request for a queued channel");
    cfg_run = 1'b0;
    wait_cycles(300);
    check(!nco_req_valid, "NCO request not finished after RUN dropped");
    cfg_run = 1'b1;
    nco_delay = 12;
    wait_cycles(3000);
    check(jobs == first + 1 && !engine_active, "a queued job survived RUN dropping");

    // RUN dropped and back before the NCO answer, then a new window in the
    // same slot, which must not get the answer for the old one
    nco_delay = 200;
    window_done(1'b0, 2'd0, 4'd9, 32'd20);
    wait_cycles(5);
    cfg_run = 1'b0;
    wait_cycles(10);
    cfg_run = 1'b1;
    wait_cycles(2);
    nco_delay = 12;
    window_done(1'b0, 2'd0, 4'd10, 32'd21);
    wait_jobs(first + 2);
    expect_job(first + 1, JOB_CHANNEL, 2'd0, 4'd10, 32'd21);
    wait_idle();

    // losing lock also clears the queue
    period_tick();
    wait_jobs(first + 3);
    window_done(1'b0, 2'd3, 4'd2, 32'd30);
    tb_locked = 1'b0;
    wait_cycles(20);
    tb_locked = 1'b1;
    wait_cycles(3000);
    check(jobs == first + 3 && !engine_active, "a queued job survived the loss of lock");

    // window requests from the slot map, pull-in and the displaced channel's coast
    chan_active = 16'hffff;
    cfg_slot_valid = 16'b0000_0000_0010_0100;
    cfg_slot_map = '0;
    cfg_slot_map[8 +: 4] = 4'd11;
    cfg_slot_map[20 +: 4] = 4'd4;
    chan_offset[11 * 9 +: 9] = 9'd287;
    chan_offset[4 * 9 +: 9] = 9'd17;
    chan_offset[13 * 9 +: 9] = 9'd123;
    tb_period = 32'd32;
    period_tick();
    next_cycle();
    check(win_req_valid && win_req_chan == 4'd11 && win_req_offset == 9'd287, "slot map request");
    wait_cycles(3);
    win_req_ready = 1'b1;
    next_cycle();
    win_req_ready = 1'b0;
    next_cycle();
    check(!win_req_valid, "request held after it was taken");
    period_tick();
    next_cycle();
    check(!win_req_valid, "request for an invalid update slot");

    pullin_valid = 1'b1;
    pullin_chan = 4'd13;
    tb_period = 32'd35;
    period_tick();
    next_cycle();
    check(win_req_valid && win_req_chan == 4'd13 && win_req_offset == 9'd123, "pull-in request");
    check(coast_valid && coast_chan == 4'd4 && coast_period == 32'd37, "coast of the displaced channel");
    wait_cycles(50);
    check(coast_valid, "coast request not held");
    coast_ready = 1'b1;
    next_cycle();
    coast_ready = 1'b0;
    next_cycle();
    check(!coast_valid, "coast request held after it was taken");

    pullin_chan = 4'd4;
    tb_period = 32'd35;
    period_tick();
    next_cycle();
    check(win_req_valid && win_req_chan == 4'd4 && !coast_valid, "pull-in of the slot's own channel");
    pullin_valid = 1'b0;
    chan_active[4] = 1'b0;
    tb_period = 32'd35;
    period_tick();
    next_cycle();
    check(!win_req_valid, "request for an inactive channel");
    win_req_ready = 1'b1;
    wait_cycles(10);

    $display("sched: %0d jobs, %0d checks", jobs, checks);
    $display("sched: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "timeout in cycle %0d", cycle);
  end

endmodule
