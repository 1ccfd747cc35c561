// Engine queue under a sustained sample stream: capture, sequencer and engine
// with models of the rotator, tracker and correlator around them
`timescale 1ns / 1ps

module tb;
  import trk_pkg::*;

  localparam logic [31:0] SYNC_RATE = 32'h0000_1000;
  localparam int NCO_DELAY = 20;
  localparam int RELEASE_DELAY = 8;
  localparam int RAMP_TAIL = 6;
  localparam int WARMUP_FRAMES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // run settings
  int frame_len = 5;
  int sync_offset = 0;
  int frames = 16;
  int offset_mode = 0;

  logic cfg_run = 1'b0;
  logic cfg_acq_en = 1'b1;
  logic [15:0] cfg_slot_valid = 16'hffff;
  logic [63:0] cfg_slot_map;
  logic [15:0] chan_active = 16'hffff;
  logic [143:0] chan_offset;

  // The slot map serves channel c in update slot c. Offsets are spread
  // over the symbol, all late, or alternate late and early so that
  // successive windows overlap by 255 samples.
  initial begin
    void'($value$plusargs("frame=%d", frame_len));
    void'($value$plusargs("sync_offset=%d", sync_offset));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("offsets=%d", offset_mode));
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_slot_map[4 * c +: 4] = 4'(c);
      case (offset_mode)
        0: chan_offset[9 * c +: 9] = 9'((c * 97) % SYMBOL_SAMPLES);
        1: chan_offset[9 * c +: 9] = 9'(SYMBOL_SAMPLES - 1);
        default: chan_offset[9 * c +: 9] = (c % 2 == 0) ? 9'(SYMBOL_SAMPLES - 1) : 9'd0;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // clocks of the gated units, enabled as at the top level
  logic capture_busy;
  logic fft_busy;
  logic engine_active;
  logic capture_open;
  logic fft_open;
  logic clk_capture;
  logic clk_fft;

  always_latch begin
    if (!clk) begin
      capture_open = cfg_run | capture_busy;
      fft_open = engine_active | fft_busy;
    end
  end

  assign clk_capture = clk & capture_open;
  assign clk_fft = clk & fft_open;

  // ------------------------------------------------------------------
  // sample stream, one sample every 8 cycles, a mark every frame
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_mark = 1'b0;
  int sample = 0;

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    smp_mark <= 1'b0;
    if (cfg_run && cycle % 8 == 0) begin
      smp_valid <= 1'b1;
      smp_data <= $urandom;
      smp_mark <= sample % (frame_len * SYMBOL_SAMPLES) == 0;
      sample <= sample + 1;
    end
  end

  // ------------------------------------------------------------------
  // units
  logic tb_locked;
  logic tb_period_tick;
  logic [31:0] tb_period;
  logic [7:0] tb_symbol;
  logic win_req_valid;
  logic win_req_ready;
  logic [3:0] win_req_chan;
  logic [8:0] win_req_offset;
  logic win_done_valid;
  logic win_done_sync;
  logic [1:0] win_done_slot;
  logic [3:0] win_done_chan;
  logic [31:0] win_done_period;
  logic slot_release_valid = 1'b0;
  logic [1:0] slot_release_slot = '0;
  logic [15:0] stat_window_drops;

  trk_capture u_capture (
    .clk(clk_capture),
    .rst_n(rst_n),
    .busy(capture_busy),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_mark(smp_mark),
    .cfg_run(cfg_run),
    .cfg_frame_len(8'(frame_len)),
    .cfg_sync_offset(9'(sync_offset)),
    .tb_locked(tb_locked),
    .tb_period_tick(tb_period_tick),
    .tb_period(tb_period),
    .tb_symbol(tb_symbol),
    .win_req_valid(win_req_valid),
    .win_req_ready(win_req_ready),
    .win_req_chan(win_req_chan),
    .win_req_offset(win_req_offset),
    .win_done_valid(win_done_valid),
    .win_done_sync(win_done_sync),
    .win_done_slot(win_done_slot),
    .win_done_chan(win_done_chan),
    .win_done_period(win_done_period),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot(slot_release_slot),
    .stat_window_drops(stat_window_drops),
    .sb0_en(),
    .sb0_addr(),
    .sb0_data(),
    .sb1_en(),
    .sb1_addr(),
    .sb1_data()
  );

  logic coast_valid;
  logic nco_req_valid;
  logic [3:0] nco_req_chan;
  logic [31:0] nco_req_period;
  logic nco_rsp_valid = 1'b0;
  logic acq_ready = 1'b0;
  logic job_start;
  logic job_ready;
  logic [1:0] job_kind;
  logic [1:0] job_slot;
  logic [3:0] job_chan;
  logic [31:0] job_period;
  logic ro_busy;
  logic ramp_busy = 1'b0;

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
    .tb_symbol(tb_symbol),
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
    .pullin_valid(1'b0),
    .pullin_chan(4'd0),
    .coast_valid(coast_valid),
    .coast_ready(1'b1),
    .coast_chan(),
    .coast_period(),
    .nco_req_valid(nco_req_valid),
    .nco_req_chan(nco_req_chan),
    .nco_req_period(nco_req_period),
    .nco_rsp_valid(nco_rsp_valid),
    .nco_phase(32'd0),
    .nco_freq(32'd0),
    .nco_rate(32'd0),
    .nco_tau(16'd0),
    .acq_sync_rate(SYNC_RATE),
    .acq_ready(acq_ready),
    .job_start(job_start),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .job_slot(job_slot),
    .job_chan(job_chan),
    .job_period(job_period),
    .job_phase(),
    .job_freq(),
    .job_rate(),
    .job_tau(),
    .ro_busy(ro_busy),
    .ramp_busy(ramp_busy),
    .engine_active(engine_active)
  );

  logic s0_req;
  logic [6:0] s0_index;
  logic ro_valid;
  logic [1:0] ro_kind;
  logic sync_wr_en;
  logic [7:0] sync_wr_addr;

  trk_fft u_fft (
    .clk(clk_fft),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .busy(fft_busy),
    .job_start(job_start),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .s0_req(s0_req),
    .s0_index(s0_index),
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
    .sync_wr_addr(sync_wr_addr),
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

  // ------------------------------------------------------------------
  // rotator: frees the window slot after its last stage-0 read, and holds
  // ramp_busy while a channel readout passes its timing ramp
  logic [1:0] feeding_slot = '0;
  logic feeding_window = 1'b0;
  int release_count = 0;
  int ramp_left = 0;

  always @(posedge clk) begin
    slot_release_valid <= 1'b0;
    if (job_start) begin
      feeding_slot <= job_slot;
      feeding_window <= job_kind != JOB_HYPOTHESIS;
    end
    if (s0_req && s0_index == 7'd127 && feeding_window) begin
      release_count <= RELEASE_DELAY;
    end else if (release_count > 0) begin
      release_count <= release_count - 1;
      if (release_count == 1) begin
        slot_release_valid <= 1'b1;
        slot_release_slot <= feeding_slot;
      end
    end

    if (ro_valid && ro_kind == JOB_CHANNEL) begin
      ramp_left <= RAMP_TAIL;
    end else if (ramp_left > 0) begin
      ramp_left <= ramp_left - 1;
    end
    ramp_busy <= (ro_valid && ro_kind == JOB_CHANNEL) || ramp_left > 1;
  end

  // tracker: NCO values a fixed time after the request
  int nco_wait = 0;

  always @(posedge clk) begin
    nco_rsp_valid <= 1'b0;
    if (nco_req_valid && !nco_rsp_valid) begin
      if (nco_wait >= NCO_DELAY) begin
        nco_rsp_valid <= 1'b1;
        nco_wait <= 0;
      end else begin
        nco_wait <= nco_wait + 1;
      end
    end
  end

  // correlator: a spectrum exists from the end of the first sync job on and
  // is rewritten by each later one
  int sync_writes = 0;

  always @(posedge clk) begin
    if (job_start && job_kind == JOB_SYNC) begin
      acq_ready <= 1'b0;
      sync_writes <= 0;
    end else if (sync_wr_en) begin
      sync_writes <= sync_writes + 1;
      if (sync_writes == 255) begin
        acq_ready <= cfg_acq_en;
      end
    end
  end

  // ------------------------------------------------------------------
  // measurements over whole frames after the first ones
  int done_cycle [WINDOW_SLOTS];
  int window_lag_max = 0;
  int sync_lag_max = 0;
  int slots_max = 0;
  int credits_max = 0;
  int frame_count = 0;
  int measure_start = -1;
  int measure_end = 0;
  int channel_jobs = 0;
  int hypothesis_jobs = 0;
  int sync_jobs = 0;
  int hypothesis_lost = 0;
  logic measuring = 1'b0;

  always @(posedge clk) begin
    automatic int held = $countones(u_capture.slot_writing | u_capture.slot_held);
    if (held > slots_max) begin
      slots_max = held;
    end
    if (int'(u_sched.credits) > credits_max) begin
      credits_max = int'(u_sched.credits);
    end
    if (u_sched.credit_add && u_sched.credits == 2'd3 && !u_sched.credit_take) begin
      hypothesis_lost++;
    end

    if (win_done_valid) begin
      done_cycle[win_done_slot] = cycle;
    end

    if (job_start && job_kind != JOB_HYPOTHESIS) begin
      automatic int lag = cycle - done_cycle[job_slot];
      if (job_kind == JOB_SYNC && lag > sync_lag_max) begin
        sync_lag_max = lag;
      end
      if (job_kind == JOB_CHANNEL && lag > window_lag_max) begin
        window_lag_max = lag;
      end
    end

    if (tb_period_tick && tb_symbol == 8'd0) begin
      frame_count++;
      if (frame_count == WARMUP_FRAMES + 1) begin
        measuring = 1'b1;
        measure_start = cycle;
      end else if (frame_count == frames + 1) begin
        measuring = 1'b0;
        measure_end = cycle;
      end
    end
    if (measuring && job_start) begin
      channel_jobs += int'(job_kind == JOB_CHANNEL);
      hypothesis_jobs += int'(job_kind == JOB_HYPOTHESIS);
      sync_jobs += int'(job_kind == JOB_SYNC);
    end
  end

  initial begin
    int measured_frames;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    cfg_run = 1'b1;

    wait (frame_count == frames + 1);
    @(negedge clk);

    measured_frames = frames - WARMUP_FRAMES;
    $display("F %0d, sync offset %0d, offsets %0d: over %0d frames %0d channel, %0d hypothesis and %0d sync jobs",
             frame_len, sync_offset, offset_mode, measured_frames, channel_jobs, hypothesis_jobs, sync_jobs);
    $display("  cycles a channel update %0d, a hypothesis %0d", (measure_end - measure_start) / channel_jobs,
             (measure_end - measure_start) / hypothesis_jobs);
    $display("  window lag %0d cycles, sync lag %0d cycles, slots %0d, credits %0d, windows dropped %0d",
             window_lag_max, sync_lag_max, slots_max, credits_max, stat_window_drops);

    if (channel_jobs != measured_frames * frame_len || hypothesis_jobs != measured_frames * frame_len
        || sync_jobs != measured_frames) begin
      $error("the queue fell behind");
      errors++;
    end
    if (slots_max > WINDOW_SLOTS || stat_window_drops != 16'd0 || hypothesis_lost != 0) begin
      $error("windows or hypotheses were lost");
      errors++;
    end
    $display("load: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "timeout in cycle %0d", cycle);
  end

endmodule
