// Packet port. Configuration packets come in on clk_sys through an
// asynchronous FIFO to the clk_dsp collector, which checks each packet whole
// before the applier writes registers or memories or answers a read. Reports
// from the tracker, the correlator and the read responses are arbitrated on
// clk_dsp and go out through a second FIFO and a clk_sys output buffer.
module trk_port (
  input  logic clk_dsp,
  input  logic clk_sys,
  input  logic rst_dsp_n,
  input  logic rst_sys_n,
  input  logic fifo_dsp_rst_n,
  input  logic fifo_sys_rst_n,
  input  logic scan_en,

  input  logic pkt_in_valid,
  output logic pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_last,
  output logic pkt_out_valid,
  input  logic pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_last,
  output logic irq,

  output logic cfg_run,
  output logic cfg_acq_en,
  output logic [7:0] cfg_frame_len,
  output logic [8:0] cfg_sync_offset,
  output logic [15:0] cfg_slot_valid,
  output logic [63:0] cfg_slot_map,
  output logic [7:0] cfg_acq_shift_min,
  output logic [7:0] cfg_acq_shift_count,
  output logic [1:0] cfg_acq_seq_mask,
  output logic [31:0] cfg_acq_rate_start,
  output logic [31:0] cfg_acq_rate_step,
  output logic [5:0] cfg_acq_rate_count,
  output logic [15:0] cfg_acq_threshold,
  output logic [31:0] cfg_track_gains,
  output logic [31:0] cfg_track_aiding,
  output logic [31:0] cfg_track_lock,
  output logic [31:0] cfg_track_pullin,
  input  logic track_busy,

  input  logic stat_locked,
  input  logic [31:0] stat_period,
  input  logic [31:0] stat_updates,
  input  logic [31:0] stat_hypotheses,
  input  logic [15:0] stat_detections,
  input  logic [15:0] stat_window_drops,

  output logic cfgw_valid,
  output logic [1:0] cfgw_target,
  output logic [9:0] cfgw_addr,
  output logic [31:0] cfgw_data,
  input  logic cfgw_ready_acq,
  input  logic cfgw_ready_pilot,

  input  logic trk_rpt_valid,
  input  logic [31:0] trk_rpt_data,
  input  logic trk_rpt_last,
  output logic trk_rpt_ready,
  input  logic acq_rpt_valid,
  input  logic [31:0] acq_rpt_data,
  input  logic acq_rpt_last,
  output logic acq_rpt_ready
);

  // input path
  logic dsp_alive;
  logic in_write;
  logic in_publish;
  logic [32:0] in_write_data;
  logic in_write_ok;
  logic [4:0] in_used;
  logic in_valid;
  logic [32:0] in_data;
  logic in_read_ok;
  logic in_ready;

  // packets
  logic packet_valid;
  logic packet_done;
  logic packet_error;
  logic [3:0] packet_index;
  logic [31:0] packet_word;

  // registers
  logic register_write;
  logic [15:0] register_write_address;
  logic [31:0] register_write_data;
  logic register_write_held;
  logic [15:0] register_read_address;
  logic [31:0] register_read_data;
  logic cfg_irq_en;

  // reports
  logic response_valid;
  logic [31:0] response_data;
  logic response_last;
  logic response_ready;
  logic report_drop;
  logic out_write;
  logic out_publish;
  logic [32:0] out_write_data;
  logic out_write_ok;
  logic [4:0] out_used;
  logic out_valid;
  logic [32:0] out_data;
  logic out_read_ok;
  logic out_ready;

  // ------------------------------------------------------------------
  // configuration in
  trk_port_framer u_framer (
    .clk(clk_sys),
    .rst_n(rst_sys_n),
    .fifo_rst_n(fifo_sys_rst_n),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_data(pkt_in_data),
    .pkt_in_last(pkt_in_last),
    .dsp_alive(dsp_alive),
    .fifo_ok(in_write_ok),
    .fifo_used(in_used),
    .fifo_write(in_write),
    .fifo_publish(in_publish),
    .fifo_data(in_write_data)
  );

  trk_port_fifo u_fifo_in (
    .wr_clk(clk_sys),
    .wr_rst_n(fifo_sys_rst_n),
    .scan_en(scan_en),
    .wr_en(in_write),
    .wr_publish(in_publish),
    .wr_data(in_write_data),
    .wr_ok(in_write_ok),
    .wr_used(in_used),
    .rd_clk(clk_dsp),
    .rd_rst_n(fifo_dsp_rst_n),
    .rd_ready(in_ready),
    .rd_valid(in_valid),
    .rd_data(in_data),
    .rd_ok(in_read_ok)
  );

  trk_port_collect u_collect (
    .clk(clk_dsp),
    .rst_n(rst_dsp_n),
    .scan_en(scan_en),
    .fifo_valid(in_valid),
    .fifo_data(in_data),
    .fifo_ok(in_read_ok),
    .fifo_ready(in_ready),
    .alive(dsp_alive),
    .packet_valid(packet_valid),
    .packet_done(packet_done),
    .read_index(packet_index),
    .read_word(packet_word),
    .packet_error(packet_error)
  );

  trk_port_apply u_apply (
    .clk(clk_dsp),
    .rst_n(rst_dsp_n),
    .packet_valid(packet_valid),
    .packet_done(packet_done),
    .read_index(packet_index),
    .read_word(packet_word),
    .register_write(register_write),
    .register_write_address(register_write_address),
    .register_write_data(register_write_data),
    .register_write_held(register_write_held),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .cfgw_valid(cfgw_valid),
    .cfgw_target(cfgw_target),
    .cfgw_addr(cfgw_addr),
    .cfgw_data(cfgw_data),
    .cfgw_ready_acq(cfgw_ready_acq),
    .cfgw_ready_pilot(cfgw_ready_pilot),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_last(response_last),
    .response_ready(response_ready)
  );

  // ------------------------------------------------------------------
  // registers
  trk_port_regs u_regs (
    .clk(clk_dsp),
    .rst_n(rst_dsp_n),
    .write(register_write),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .track_busy(track_busy),
    .write_held(register_write_held),
    .report_drop(report_drop),
    .packet_error(packet_error),
    .stat_locked(stat_locked),
    .stat_period(stat_period),
    .stat_updates(stat_updates),
    .stat_hypotheses(stat_hypotheses),
    .stat_detections(stat_detections),
    .stat_window_drops(stat_window_drops),
    .cfg_run(cfg_run),
    .cfg_acq_en(cfg_acq_en),
    .cfg_irq_en(cfg_irq_en),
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
    .cfg_track_pullin(cfg_track_pullin)
  );

  // ------------------------------------------------------------------
  // reports out
  trk_port_arbiter u_arbiter (
    .clk(clk_dsp),
    .rst_n(rst_dsp_n),
    .trk_rpt_valid(trk_rpt_valid),
    .trk_rpt_data(trk_rpt_data),
    .trk_rpt_last(trk_rpt_last),
    .trk_rpt_ready(trk_rpt_ready),
    .acq_rpt_valid(acq_rpt_valid),
    .acq_rpt_data(acq_rpt_data),
    .acq_rpt_last(acq_rpt_last),
    .acq_rpt_ready(acq_rpt_ready),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_last(response_last),
    .response_ready(response_ready),
    .fifo_ok(out_write_ok),
    .fifo_used(out_used),
    .fifo_write(out_write),
    .fifo_publish(out_publish),
    .fifo_data(out_write_data),
    .report_drop(report_drop)
  );

  trk_port_fifo u_fifo_out (
    .wr_clk(clk_dsp),
    .wr_rst_n(fifo_dsp_rst_n),
    .scan_en(scan_en),
    .wr_en(out_write),
    .wr_publish(out_publish),
    .wr_data(out_write_data),
    .wr_ok(out_write_ok),
    .wr_used(out_used),
    .rd_clk(clk_sys),
    .rd_rst_n(fifo_sys_rst_n),
    .rd_ready(out_ready),
    .rd_valid(out_valid),
    .rd_data(out_data),
    .rd_ok(out_read_ok)
  );

  trk_port_outbuf u_outbuf (
    .clk(clk_sys),
    .rst_n(rst_sys_n),
    .scan_en(scan_en),
    .fifo_valid(out_valid),
    .fifo_data(out_data),
    .fifo_ok(out_read_ok),
    .fifo_ready(out_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_last(pkt_out_last),
    .irq_enable(cfg_irq_en),
    .irq(irq)
  );

endmodule
