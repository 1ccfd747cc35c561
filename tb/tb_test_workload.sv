// Run workload: sustained tracking and acquisition over whole frames, with the throughput figures
module tb_test_workload;
  import tb_mouflon_pkg::*;

  int last_period [16];
  int updates_of [16];
  bit collecting;
  real worst_symbol_cycles;
  real worst_hypothesis_cycles;

  // channel reports: the model's values and the update interval of each channel
  task automatic collect(int interval);
    report_t report;
    int channel;
    int period;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        channel = int'(report.words[0][23:20]);
        period = int'(report.words[0][15:0]);
        if (!tb_mouflon_trk.check_channel_report(report)) begin
          tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update",
                                        channel, period));
        end
        tb_mouflon_trk.check(report.words[0][19:18] == 2'b00,
                             $sformatf("channel %0d period %0d report is dropped or in pull-in", channel, period));
        // the slot map gives every channel a symbol with pilots
        if (tb_mouflon_trk.params[tb_mouflon_trk.PARAM_NO_COASTS][0]) begin
          tb_mouflon_trk.check(!report.words[0][16], $sformatf("channel %0d period %0d coasted", channel, period));
        end
        if (last_period[channel] >= 0 && period - last_period[channel] != interval) begin
          tb_mouflon_trk.fail($sformatf("channel %0d updated at period %0d after %0d, not %0d periods later",
                                        channel, period, last_period[channel], interval));
        end
        last_period[channel] = period;
        updates_of[channel]++;
      end
      // detections are not expected with this threshold, read responses are taken elsewhere
      tb_mouflon_trk.u_reports.discard(REPORT_DETECTION);
    end
  endtask

  // UPDATES and HYPOTHESES at the same point of two frames give the cycles per update and per hypothesis
  task automatic measure(int frame_len, int first_frame, int last_frame, output real symbol_cycles,
                         output real hypothesis_cycles);
    logic [31:0] values [$];
    longint cycles [2];
    logic [31:0] updates [2];
    logic [31:0] hypotheses [2];
    int frames [2];
    frames[0] = first_frame;
    frames[1] = last_frame;
    for (int i = 0; i < 2; i++) begin
      tb_mouflon_trk.wait_samples(longint'(frames[i]) * 288 * frame_len + 144);
      cycles[i] = tb_mouflon_trk.dsp_cycles;
      tb_mouflon_trk.read_registers(REG_UPDATES, 2, values);
      updates[i] = values[0];
      hypotheses[i] = values[1];
    end
    symbol_cycles = real'(cycles[1] - cycles[0]) / real'(updates[1] - updates[0]);
    hypothesis_cycles = real'(cycles[1] - cycles[0]) / real'(hypotheses[1] - hypotheses[0]);
    tb_mouflon_trk.note($sformatf("F = %0d, frames %0d to %0d: %0d cycles, %0d updates, %0d hypotheses",
                                  frame_len, first_frame, last_frame, cycles[1] - cycles[0],
                                  updates[1] - updates[0], hypotheses[1] - hypotheses[0]));
  endtask

  task automatic run_case(string name, int first_frame, int last_frame);
    int frame_len;
    int interval;
    real symbol_cycles;
    real hypothesis_cycles;

    tb_mouflon_trk.load_case(name);
    frame_len = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FRAME_LEN]);
    interval = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_INTERVAL]);
    for (int c = 0; c < 16; c++) begin
      last_period[c] = -1;
      updates_of[c] = 0;
    end

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]));
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_ACQ_EN, "CTRL after the configuration");

    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect(interval);
      begin
        measure(frame_len, first_frame, last_frame, symbol_cycles, hypothesis_cycles);
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]));
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join

    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
    for (int c = 0; c < 16; c++) begin
      tb_mouflon_trk.check(updates_of[c] >= 2, $sformatf("channel %0d updated %0d times in case %s",
                                                        c, updates_of[c], name));
    end
    tb_mouflon_trk.expect_register(REG_WINDOW_DROPS, 32'd0, $sformatf("WINDOW_DROPS in case %s", name));
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, $sformatf("REPORT_DROPS in case %s", name));
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, $sformatf("PACKET_ERRORS in case %s", name));
    tb_mouflon_trk.note($sformatf("case %s: %0d reports compared with the model word for word, %0d differ", name,
                                  tb_mouflon_trk.reports_exact, tb_mouflon_trk.reports_mismatched));
    tb_mouflon_trk.note($sformatf("case %s: %0.1f cycles per update, %0.1f cycles per hypothesis", name,
                                  symbol_cycles, hypothesis_cycles));
    if (symbol_cycles > worst_symbol_cycles) begin
      worst_symbol_cycles = symbol_cycles;
    end
    if (hypothesis_cycles > worst_hypothesis_cycles) begin
      worst_hypothesis_cycles = hypothesis_cycles;
    end
  endtask

  task automatic run();
    worst_symbol_cycles = 0.0;
    worst_hypothesis_cycles = 0.0;
    tb_mouflon_trk.u_packets.gap_percent = 10;
    run_case("workload_f5", 2, 8);
    run_case("workload_f16", 1, 3);
    tb_mouflon_trk.check(worst_symbol_cycles <= 2304.0, "more than 2,304 cycles per channel update");
    tb_mouflon_trk.check(worst_hypothesis_cycles <= 2304.0, "more than 2,304 cycles per hypothesis");
    $display("FIGURE symbol_cycles %0.1f", worst_symbol_cycles);
    $display("FIGURE hypothesis_cycles %0.1f", worst_hypothesis_cycles);
  endtask

endmodule
