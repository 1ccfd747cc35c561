// Mouflon-TRK top level: pins, resets, clock gates, memories and units
module mouflon_trk
  import trk_pkg::*;
(
  input  logic clk_dsp,
  input  logic clk_sys,
  input  logic rst_dsp_n,
  input  logic rst_sys_n,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  output logic irq,

  input  logic smp_valid,
  input  logic [31:0] smp_data,
  input  logic smp_mark,

  input  logic pkt_in_valid,
  output logic pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_last,

  output logic pkt_out_valid,
  input  logic pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_last
);

  // scan chains are stitched in layout
  assign scan_out = 8'h00;

  // ------------------------------------------------------------------
  // resets
  logic rst_dsp_sync_n;
  logic rst_sys_sync_n;
  logic rst_both_pin_n;
  logic fifo_dsp_rst_n;
  logic fifo_sys_rst_n;

  trk_reset_sync u_rst_dsp (
    .clk(clk_dsp),
    .rst_pin_n(rst_dsp_n),
    .scan_mode(scan_mode),
    .rst_n(rst_dsp_sync_n)
  );

  trk_reset_sync u_rst_sys (
    .clk(clk_sys),
    .rst_pin_n(rst_sys_n),
    .scan_mode(scan_mode),
    .rst_n(rst_sys_sync_n)
  );

  // the FIFO ends clear together whenever either domain is reset
  assign rst_both_pin_n = rst_dsp_n & rst_sys_n;

  trk_reset_sync u_rst_fifo_dsp (
    .clk(clk_dsp),
    .rst_pin_n(rst_both_pin_n),
    .scan_mode(scan_mode),
    .rst_n(fifo_dsp_rst_n)
  );

  trk_reset_sync u_rst_fifo_sys (
    .clk(clk_sys),
    .rst_pin_n(rst_both_pin_n),
    .scan_mode(scan_mode),
    .rst_n(fifo_sys_rst_n)
  );

  // ------------------------------------------------------------------
  // configuration and status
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
  logic track_busy;

  logic [15:0] stat_window_drops;
  logic [31:0] stat_updates;
  logic [31:0] stat_hypotheses;
  logic [15:0] stat_detections;

  // configuration writes to memories
  logic cfgw_valid;
  logic [1:0] cfgw_target;
  logic [9:0] cfgw_addr;
  logic [31:0] cfgw_data;
  logic cfgw_ready_acq;
  logic cfgw_ready_pilot;

  // reports
  logic trk_rpt_valid;
  logic [31:0] trk_rpt_data;
  logic trk_rpt_last;
  logic trk_rpt_ready;
  logic acq_rpt_valid;
  logic [31:0] acq_rpt_data;
  logic acq_rpt_last;
  logic acq_rpt_ready;

  // ------------------------------------------------------------------
  // time base, windows and jobs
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
  logic slot_release_valid;
  logic [1:0] slot_release_slot;

  logic [15:0] chan_active;
  logic [143:0] chan_offset;
  logic pullin_valid;
  logic [3:0] pullin_chan;
  logic coast_valid;
  logic coast_ready;
  logic [3:0] coast_chan;
  logic [31:0] coast_period;
  logic nco_req_valid;
  logic [3:0] nco_req_chan;
  logic [31:0] nco_req_period;
  logic nco_rsp_valid;
  logic nco_cancel;
  logic [3:0] nco_cancel_chan;
  logic [31:0] nco_phase;
  logic [31:0] nco_freq;
  logic [31:0] nco_rate;
  logic [15:0] nco_tau;
  logic [31:0] acq_sync_rate;
  logic acq_ready;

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
  logic engine_active;

  // stage 0 sources and readout
  logic s0_req;
  logic [6:0] s0_index;
  logic [31:0] s0_rot_a;
  logic [31:0] s0_rot_b;
  logic [31:0] s0_acq_a;
  logic [31:0] s0_acq_b;
  logic ro_valid;
  logic ro_busy;
  logic [1:0] ro_kind;
  logic [6:0] ro_k;
  logic [31:0] ro_lo;
  logic [31:0] ro_hi;
  logic ramp_busy;
  logic bin_valid;
  logic [6:0] bin_k;
  logic [31:0] bin_lo;
  logic [31:0] bin_hi;
  logic sync_wr_en;
  logic [7:0] sync_wr_addr;
  logic [31:0] sync_wr_data;

  // ------------------------------------------------------------------
  // memory ports
  logic sb0_p0_en, sb0_p0_we, sb0_p1_en;
  logic [3:0] sb0_p0_mask;
  logic [8:0] sb0_p0_addr, sb0_p1_addr;
  logic [31:0] sb0_p0_wdata, sb0_p0_rdata, sb0_p1_rdata;
  logic sb1_p0_en, sb1_p0_we, sb1_p1_en;
  logic [3:0] sb1_p0_mask;
  logic [8:0] sb1_p0_addr, sb1_p1_addr;
  logic [31:0] sb1_p0_wdata, sb1_p0_rdata, sb1_p1_rdata;

  logic bank0_p0_en, bank0_p0_we, bank0_p1_en;
  logic [3:0] bank0_p0_mask;
  logic [7:0] bank0_p0_addr, bank0_p1_addr;
  logic [31:0] bank0_p0_wdata, bank0_p0_rdata, bank0_p1_rdata;
  logic bank1_p0_en, bank1_p0_we, bank1_p1_en;
  logic [3:0] bank1_p0_mask;
  logic [7:0] bank1_p0_addr, bank1_p1_addr;
  logic [31:0] bank1_p0_wdata, bank1_p0_rdata, bank1_p1_rdata;

  logic sync_p0_en, sync_p0_we, sync_p1_en;
  logic [3:0] sync_p0_mask;
  logic [7:0] sync_p0_addr, sync_p1_addr;
  logic [31:0] sync_p0_wdata, sync_p0_rdata, sync_p1_rdata;
  logic replica_p0_en, replica_p0_we, replica_p1_en;
  logic [3:0] replica_p0_mask;
  logic [8:0] replica_p0_addr, replica_p1_addr;
  logic [31:0] replica_p0_wdata, replica_p0_rdata, replica_p1_rdata;

  logic map_p0_en, map_p0_we, map_p1_en;
  logic [0:0] map_p0_mask;
  logic [9:0] map_p0_addr, map_p1_addr;
  logic [7:0] map_p0_wdata, map_p0_rdata, map_p1_rdata;
  logic state_p0_en, state_p0_we;
  logic [3:0] state_p0_mask;
  logic [7:0] state_p0_addr;
  logic [31:0] state_p0_wdata, state_p0_rdata, state_p1_rdata;

  // ------------------------------------------------------------------
  // unit clocks
  logic capture_busy;
  logic rotator_busy;
  logic fft_busy;
  logic acq_busy;
  logic pilot_busy;
  logic clk_capture;
  logic clk_rotator;
  logic clk_fft;
  logic clk_acq;
  logic clk_pilot;
  logic en_capture;
  logic en_rotator;
  logic en_fft;
  logic en_acq;
  logic en_pilot;

  assign en_capture = cfg_run | capture_busy;
  assign en_rotator = engine_active | rotator_busy;
  assign en_fft = engine_active | fft_busy;
  assign en_acq = engine_active | acq_busy | (cfgw_valid & (cfgw_target == TARGET_REPLICA));
  assign en_pilot = engine_active | pilot_busy | nco_req_valid | nco_cancel | coast_valid
                  | tb_period_tick
                  | (cfgw_valid & (cfgw_target == TARGET_PILOT_MAP))
                  | (cfgw_valid & (cfgw_target == TARGET_CHAN_STATE));

  trk_clock_gate u_cg_capture (
    .clk(clk_dsp),
    .en(en_capture),
    .scan_en(scan_en),
    .gclk(clk_capture)
  );

  trk_clock_gate u_cg_rotator (
    .clk(clk_dsp),
    .en(en_rotator),
    .scan_en(scan_en),
    .gclk(clk_rotator)
  );

  trk_clock_gate u_cg_fft (
    .clk(clk_dsp),
    .en(en_fft),
    .scan_en(scan_en),
    .gclk(clk_fft)
  );

  trk_clock_gate u_cg_acq (
    .clk(clk_dsp),
    .en(en_acq),
    .scan_en(scan_en),
    .gclk(clk_acq)
  );

  trk_clock_gate u_cg_pilot (
    .clk(clk_dsp),
    .en(en_pilot),
    .scan_en(scan_en),
    .gclk(clk_pilot)
  );

  // ------------------------------------------------------------------
  // units
  trk_capture u_capture (
    .clk(clk_capture),
    .rst_n(rst_dsp_sync_n),
    .busy(capture_busy),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_mark(smp_mark),
    .cfg_run(cfg_run),
    .cfg_frame_len(cfg_frame_len),
    .cfg_sync_offset(cfg_sync_offset),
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
    .sb0_en(sb0_p0_en),
    .sb0_addr(sb0_p0_addr),
    .sb0_data(sb0_p0_wdata),
    .sb1_en(sb1_p0_en),
    .sb1_addr(sb1_p0_addr),
    .sb1_data(sb1_p0_wdata)
  );

  assign sb0_p0_we = 1'b1;
  assign sb0_p0_mask = 4'hf;
  assign sb1_p0_we = 1'b1;
  assign sb1_p0_mask = 4'hf;

  trk_sched u_sched (
    .clk(clk_dsp),
    .rst_n(rst_dsp_sync_n),
    .scan_en(scan_en),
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
    .nco_cancel(nco_cancel),
    .nco_cancel_chan(nco_cancel_chan),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .nco_rate(nco_rate),
    .nco_tau(nco_tau),
    .acq_sync_rate(acq_sync_rate),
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

  trk_fft u_fft (
    .clk(clk_fft),
    .rst_n(rst_dsp_sync_n),
    .scan_en(scan_en),
    .busy(fft_busy),
    .job_start(job_start),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .s0_req(s0_req),
    .s0_index(s0_index),
    .s0_rot_a(s0_rot_a),
    .s0_rot_b(s0_rot_b),
    .s0_acq_a(s0_acq_a),
    .s0_acq_b(s0_acq_b),
    .ro_valid(ro_valid),
    .ro_busy(ro_busy),
    .ro_kind(ro_kind),
    .ro_k(ro_k),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .sync_wr_en(sync_wr_en),
    .sync_wr_addr(sync_wr_addr),
    .sync_wr_data(sync_wr_data),
    .bank0_p0_en(bank0_p0_en),
    .bank0_p0_we(bank0_p0_we),
    .bank0_p0_addr(bank0_p0_addr),
    .bank0_p0_wdata(bank0_p0_wdata),
    .bank0_p1_en(bank0_p1_en),
    .bank0_p1_addr(bank0_p1_addr),
    .bank0_p1_rdata(bank0_p1_rdata),
    .bank1_p0_en(bank1_p0_en),
    .bank1_p0_we(bank1_p0_we),
    .bank1_p0_addr(bank1_p0_addr),
    .bank1_p0_wdata(bank1_p0_wdata),
    .bank1_p1_en(bank1_p1_en),
    .bank1_p1_addr(bank1_p1_addr),
    .bank1_p1_rdata(bank1_p1_rdata)
  );

  assign bank0_p0_mask = 4'hf;
  assign bank1_p0_mask = 4'hf;

  trk_rotator u_rotator (
    .clk(clk_rotator),
    .rst_n(rst_dsp_sync_n),
    .scan_en(scan_en),
    .busy(rotator_busy),
    .ramp_busy(ramp_busy),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_slot(job_slot),
    .job_phase(job_phase),
    .job_freq(job_freq),
    .job_rate(job_rate),
    .job_tau(job_tau),
    .s0_req(s0_req),
    .s0_index(s0_index),
    .s0_a(s0_rot_a),
    .s0_b(s0_rot_b),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot(slot_release_slot),
    .sb0_en(sb0_p1_en),
    .sb0_addr(sb0_p1_addr),
    .sb0_data(sb0_p1_rdata),
    .sb1_en(sb1_p1_en),
    .sb1_addr(sb1_p1_addr),
    .sb1_data(sb1_p1_rdata),
    .ro_valid(ro_valid),
    .ro_kind(ro_kind),
    .ro_k(ro_k),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .bin_valid(bin_valid),
    .bin_k(bin_k),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi)
  );

  trk_acq u_acq (
    .clk(clk_acq),
    .rst_n(rst_dsp_sync_n),
    .scan_en(scan_en),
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
    .sync_rate(acq_sync_rate),
    .s0_req(s0_req),
    .s0_index(s0_index),
    .s0_a(s0_acq_a),
    .s0_b(s0_acq_b),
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
    .cfgw_ready(cfgw_ready_acq),
    .rpt_valid(acq_rpt_valid),
    .rpt_data(acq_rpt_data),
    .rpt_last(acq_rpt_last),
    .rpt_ready(acq_rpt_ready),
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

  assign sync_p0_mask = 4'hf;
  assign replica_p0_mask = 4'hf;

  trk_pilot u_pilot (
    .clk(clk_pilot),
    .rst_n(rst_dsp_sync_n),
    .scan_en(scan_en),
    .busy(pilot_busy),
    .cfg_track_gains(cfg_track_gains),
    .cfg_track_aiding(cfg_track_aiding),
    .cfg_track_lock(cfg_track_lock),
    .cfg_track_pullin(cfg_track_pullin),
    .track_busy(track_busy),
    .period_tick(tb_period_tick),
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
    .nco_cancel(nco_cancel),
    .nco_cancel_chan(nco_cancel_chan),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .nco_rate(nco_rate),
    .nco_tau(nco_tau),
    .cfgw_valid(cfgw_valid),
    .cfgw_target(cfgw_target),
    .cfgw_addr(cfgw_addr),
    .cfgw_data(cfgw_data),
    .cfgw_ready(cfgw_ready_pilot),
    .rpt_valid(trk_rpt_valid),
    .rpt_data(trk_rpt_data),
    .rpt_last(trk_rpt_last),
    .rpt_ready(trk_rpt_ready),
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

  assign map_p0_mask = 1'b1;

  trk_port u_port (
    .clk_dsp(clk_dsp),
    .clk_sys(clk_sys),
    .rst_dsp_n(rst_dsp_sync_n),
    .rst_sys_n(rst_sys_sync_n),
    .fifo_dsp_rst_n(fifo_dsp_rst_n),
    .fifo_sys_rst_n(fifo_sys_rst_n),
    .scan_en(scan_en),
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
    .track_busy(track_busy),
    .stat_locked(tb_locked),
    .stat_period(tb_period),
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
    .trk_rpt_valid(trk_rpt_valid),
    .trk_rpt_data(trk_rpt_data),
    .trk_rpt_last(trk_rpt_last),
    .trk_rpt_ready(trk_rpt_ready),
    .acq_rpt_valid(acq_rpt_valid),
    .acq_rpt_data(acq_rpt_data),
    .acq_rpt_last(acq_rpt_last),
    .acq_rpt_ready(acq_rpt_ready)
  );

  // ------------------------------------------------------------------
  // memories
  trk_sram #(.WORDS(512), .WIDTH(32)) u_sb0 (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(sb0_p0_en),
    .p0_we(sb0_p0_we),
    .p0_mask(sb0_p0_mask),
    .p0_addr(sb0_p0_addr),
    .p0_wdata(sb0_p0_wdata),
    .p0_rdata(sb0_p0_rdata),
    .p1_en(sb0_p1_en),
    .p1_addr(sb0_p1_addr),
    .p1_rdata(sb0_p1_rdata)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_sb1 (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(sb1_p0_en),
    .p0_we(sb1_p0_we),
    .p0_mask(sb1_p0_mask),
    .p0_addr(sb1_p0_addr),
    .p0_wdata(sb1_p0_wdata),
    .p0_rdata(sb1_p0_rdata),
    .p1_en(sb1_p1_en),
    .p1_addr(sb1_p1_addr),
    .p1_rdata(sb1_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_bank0 (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(bank0_p0_en),
    .p0_we(bank0_p0_we),
    .p0_mask(bank0_p0_mask),
    .p0_addr(bank0_p0_addr),
    .p0_wdata(bank0_p0_wdata),
    .p0_rdata(bank0_p0_rdata),
    .p1_en(bank0_p1_en),
    .p1_addr(bank0_p1_addr),
    .p1_rdata(bank0_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_bank1 (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(bank1_p0_en),
    .p0_we(bank1_p0_we),
    .p0_mask(bank1_p0_mask),
    .p0_addr(bank1_p0_addr),
    .p0_wdata(bank1_p0_wdata),
    .p0_rdata(bank1_p0_rdata),
    .p1_en(bank1_p1_en),
    .p1_addr(bank1_p1_addr),
    .p1_rdata(bank1_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_sync (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(sync_p0_en),
    .p0_we(sync_p0_we),
    .p0_mask(sync_p0_mask),
    .p0_addr(sync_p0_addr),
    .p0_wdata(sync_p0_wdata),
    .p0_rdata(sync_p0_rdata),
    .p1_en(sync_p1_en),
    .p1_addr(sync_p1_addr),
    .p1_rdata(sync_p1_rdata)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_replica (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(replica_p0_en),
    .p0_we(replica_p0_we),
    .p0_mask(replica_p0_mask),
    .p0_addr(replica_p0_addr),
    .p0_wdata(replica_p0_wdata),
    .p0_rdata(replica_p0_rdata),
    .p1_en(replica_p1_en),
    .p1_addr(replica_p1_addr),
    .p1_rdata(replica_p1_rdata)
  );

  trk_sram #(.WORDS(1024), .WIDTH(8)) u_pilot_map (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .p0_en(map_p0_en),
    .p0_we(map_p0_we),
    .p0_mask(map_p0_mask),
    .p0_addr(map_p0_addr),
    .p0_wdata(map_p0_wdata),
    .p0_rdata(map_p0_rdata),
    .p1_en(map_p1_en),
    .p1_addr(map_p1_addr),
    .p1_rdata(map_p1_rdata)
  );

  // port 1 of the state memory has no user
  trk_sram #(.WORDS(256), .WIDTH(32)) u_chan_state (
    .clk(clk_dsp),
    .scan_en(scan_en),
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

endmodule
