// Pilot tracker: FLL-aided PLL and carrier-aided DLL for 16 channels. Each
// channel job starts a scan of the window's pilot pattern, the readout's
// pilot bins are summed as they pass, and the datapath then updates the
// channel's loops in u_chan_state, answers NCO requests from the same state,
// and sends a report for every update.
module trk_pilot
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic busy,

  input  logic [31:0] cfg_track_gains,
  input  logic [31:0] cfg_track_aiding,
  input  logic [31:0] cfg_track_lock,
  input  logic [31:0] cfg_track_pullin,
  output logic track_busy,

  input  logic period_tick,
  input  logic job_start,
  input  logic [1:0] job_kind,
  input  logic [3:0] job_chan,
  input  logic [31:0] job_period,

  input  logic bin_valid,
  input  logic [6:0] bin_k,
  input  logic [31:0] bin_lo,
  input  logic [31:0] bin_hi,

  output logic [15:0] chan_active,
  output logic [143:0] chan_offset,
  output logic pullin_valid,
  output logic [3:0] pullin_chan,
  input  logic coast_valid,
  output logic coast_ready,
  input  logic [3:0] coast_chan,
  input  logic [31:0] coast_period,
  input  logic nco_req_valid,
  input  logic [3:0] nco_req_chan,
  input  logic [31:0] nco_req_period,
  output logic nco_rsp_valid,
  input  logic nco_cancel,
  input  logic [3:0] nco_cancel_chan,
  output logic [31:0] nco_phase,
  output logic [31:0] nco_freq,
  output logic [31:0] nco_rate,
  output logic [15:0] nco_tau,

  input  logic cfgw_valid,
  input  logic [1:0] cfgw_target,
  input  logic [9:0] cfgw_addr,
  input  logic [31:0] cfgw_data,
  output logic cfgw_ready,

  output logic rpt_valid,
  output logic [31:0] rpt_data,
  output logic rpt_last,
  input  logic rpt_ready,

  output logic [31:0] stat_updates,

  output logic map_p0_en,
  output logic map_p0_we,
  output logic [9:0] map_p0_addr,
  output logic [7:0] map_p0_wdata,
  output logic map_p1_en,
  output logic [9:0] map_p1_addr,
  input  logic [7:0] map_p1_rdata,

  output logic state_p0_en,
  output logic state_p0_we,
  output logic [3:0] state_p0_mask,
  output logic [7:0] state_p0_addr,
  output logic [31:0] state_p0_wdata,
  input  logic [31:0] state_p0_rdata
);

  // ------------------------------------------------------------------
  // channel jobs
  logic job_pending;
  logic [3:0] job_chan_q;
  logic [31:0] job_period_q;
  logic job_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
    end else if (job_start && job_kind == JOB_CHANNEL) begin
      job_pending <= 1'b1;
    end else if (job_taken) begin
      job_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start && job_kind == JOB_CHANNEL) begin
      job_chan_q <= job_chan;
      job_period_q <= job_period;
    end
  end

  // ------------------------------------------------------------------
  // scan and capture
  logic scan_start;
  logic [31:0] port_rdata;
  logic scan_busy;
  logic list_clear;
  logic entry_valid;
  logic entry_present;
  logic [1:0] entry_value;
  logic scan_done;

  trk_pilot_scan u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .start(scan_start),
    .period(job_period_q),
    .control_patterns(port_rdata[15:8]),
    .control_frame_len(port_rdata[23:16]),
    .control_offset(port_rdata[31:24]),
    .busy(scan_busy),
    .list_clear(list_clear),
    .entry_valid(entry_valid),
    .entry_present(entry_present),
    .entry_value(entry_value),
    .done(scan_done),
    .map_en(map_p1_en),
    .map_addr(map_p1_addr),
    .map_rdata(map_p1_rdata[2:0])
  );

  logic capture_busy;
  logic capture_done;
  logic signed [21:0] sum_u_i;
  logic signed [21:0] sum_u_q;
  logic signed [21:0] sum_v_i;
  logic signed [21:0] sum_v_q;
  logic [5:0] count_u;
  logic [5:0] count_v;

  trk_pilot_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .list_clear(list_clear),
    .entry_valid(entry_valid),
    .entry_present(entry_present),
    .entry_value(entry_value),
    .arm(scan_done),
    .bin_valid(bin_valid),
    .bin_k(bin_k),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi),
    .busy(capture_busy),
    .done(capture_done),
    .sum_u_i(sum_u_i),
    .sum_u_q(sum_u_q),
    .sum_v_i(sum_v_i),
    .sum_v_q(sum_v_q),
    .count_u(count_u),
    .count_v(count_v)
  );

  // The job whose scan armed the buffer owns the next readout. Its channel
  // and period are kept from the scan's end, because the next job may start
  // as soon as the readout has passed.
  logic update_pending;
  logic [3:0] update_chan;
  logic [31:0] update_period;
  logic update_taken;

  always_ff @(posedge clk) begin
    if (scan_done) begin
      update_chan <= job_chan_q;
      update_period <= job_period_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (capture_done) begin
      update_pending <= 1'b1;
    end else if (update_taken) begin
      update_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // configuration writes
  logic [15:0] in_flight;
  logic write_pending;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic write_taken;
  logic merge_busy;
  logic host_write_presented;

  trk_pilot_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .cfgw_valid(cfgw_valid),
    .cfgw_target(cfgw_target),
    .cfgw_addr(cfgw_addr),
    .cfgw_data(cfgw_data),
    .cfgw_ready(cfgw_ready),
    .in_flight(in_flight),
    .write_pending(write_pending),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_taken(write_taken),
    .map_en(map_p0_en),
    .map_addr(map_p0_addr),
    .map_data(map_p0_wdata),
    .busy(merge_busy)
  );

  assign map_p0_we = 1'b1;
  assign host_write_presented = cfgw_valid & (cfgw_target == TARGET_CHAN_STATE);

  // ------------------------------------------------------------------
  // datapath
  logic port_en;
  logic port_we;
  logic [7:0] port_addr;
  logic [31:0] port_wdata;
  logic [4:0] pullin_count;
  logic pullin_step;
  logic pullin_end;
  logic report_start;
  logic [31:0] report_header;
  logic [31:0] report_timing;
  logic [31:0] report_doppler;
  logic [31:0] report_cycles;
  logic [31:0] report_phase;
  logic [31:0] report_amplitude;
  logic datapath_busy;

  trk_pilot_datapath u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_gains(cfg_track_gains[23:0]),
    .cfg_aiding(cfg_track_aiding[15:0]),
    .cfg_lock_phase(cfg_track_lock[11:0]),
    .cfg_lock_amplitude(cfg_track_lock[31:16]),
    .cfg_pullin(cfg_track_pullin[19:0]),
    .nco_req_valid(nco_req_valid),
    .nco_req_chan(nco_req_chan),
    .nco_req_period(nco_req_period[8:0]),
    .nco_rsp_valid(nco_rsp_valid),
    .nco_cancel(nco_cancel),
    .nco_cancel_chan(nco_cancel_chan),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .nco_rate(nco_rate),
    .nco_tau(nco_tau),
    .coast_valid(coast_valid),
    .coast_chan(coast_chan),
    .coast_period(coast_period),
    .coast_ready(coast_ready),
    .job_pending(job_pending),
    .job_chan(job_chan_q),
    .job_taken(job_taken),
    .scan_start(scan_start),
    .update_pending(update_pending),
    .update_chan(update_chan),
    .update_period(update_period),
    .sum_u_i(sum_u_i),
    .sum_u_q(sum_u_q),
    .sum_v_i(sum_v_i),
    .sum_v_q(sum_v_q),
    .count_u(count_u),
    .count_v(count_v),
    .update_taken(update_taken),
    .write_pending(write_pending),
    .write_chan(write_addr[7:4]),
    .host_write_presented(host_write_presented),
    .host_write_chan(cfgw_addr[7:4]),
    .in_flight(in_flight),
    .pullin_valid(pullin_valid),
    .pullin_chan(pullin_chan),
    .pullin_count(pullin_count),
    .pullin_step(pullin_step),
    .pullin_end(pullin_end),
    .port_en(port_en),
    .port_we(port_we),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .port_rdata(port_rdata),
    .report_start(report_start),
    .report_busy(rpt_valid),
    .report_header(report_header),
    .report_timing(report_timing),
    .report_doppler(report_doppler),
    .report_cycles(report_cycles),
    .report_phase(report_phase),
    .report_amplitude(report_amplitude),
    .track_busy(track_busy),
    .busy(datapath_busy)
  );

  // ------------------------------------------------------------------
  // state memory port 0: the datapath first, then a buffered host write
  logic state_host;

  assign write_taken = write_pending & ~port_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_p0_en <= 1'b0;
      state_p0_we <= 1'b0;
      state_host <= 1'b0;
    end else begin
      state_p0_en <= port_en | write_pending;
      state_p0_we <= port_en ? port_we : write_pending;
      state_host <= ~port_en & write_pending;
    end
  end

  always_ff @(posedge clk) begin
    state_p0_addr <= port_en ? port_addr : write_addr;
    state_p0_wdata <= port_en ? port_wdata : write_data;
    port_rdata <= state_p0_rdata;
  end

  assign state_p0_mask = 4'hf;

  // ------------------------------------------------------------------
  // channel flags and pull-in
  logic channels_busy;

  trk_pilot_channels u_channels (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(state_p0_en & state_p0_we),
    .write_host(state_host),
    .write_addr(state_p0_addr),
    .write_flags(state_p0_wdata[1:0]),
    .write_timing(state_p0_wdata[24:16]),
    .period_tick(period_tick),
    .pullin_step(pullin_step),
    .pullin_end(pullin_end),
    .chan_active(chan_active),
    .chan_offset(chan_offset),
    .pullin_valid(pullin_valid),
    .pullin_chan(pullin_chan),
    .pullin_count(pullin_count),
    .busy(channels_busy)
  );

  // ------------------------------------------------------------------
  // reports
  trk_pilot_report u_report (
    .clk(clk),
    .rst_n(rst_n),
    .start(report_start),
    .header(report_header),
    .timing(report_timing),
    .doppler(report_doppler),
    .cycles(report_cycles),
    .phase(report_phase),
    .amplitude(report_amplitude),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .stat_updates(stat_updates)
  );

  assign busy = datapath_busy | scan_busy | capture_busy | merge_busy | channels_busy | rpt_valid
              | job_pending | update_pending | state_p0_en;

  // register fields that the tracker does not define
  logic unused_fields;

  assign unused_fields = ^{cfg_track_gains[31:24], cfg_track_aiding[31:16], cfg_track_lock[15:12],
                           cfg_track_pullin[31:20], nco_req_period[31:9], map_p1_rdata[7:3]};

endmodule
