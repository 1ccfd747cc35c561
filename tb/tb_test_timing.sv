// Run timing: delay loops with pilots in one half of the band, and pull-ins to starts on either side of t
module tb_test_timing;
  import tb_mouflon_pkg::*;

  bit collecting;
  report_t reports_of [16][$];

  task automatic collect();
    report_t report;
    int channel;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        channel = int'(report.words[0][23:20]);
        if (!tb_mouflon_trk.check_channel_report(report)) begin
          tb_mouflon_trk.fail($sformatf("%s: channel %0d reported period %0d, which the model does not update",
                                        tb_mouflon_trk.case_name, channel, report.words[0][15:0]));
        end
        reports_of[channel].push_back(report);
      end
    end
  endtask

  // Plays a case from reset to its last sample and compares every report with the model's.
  task automatic play(string name);
    int config_words;
    for (int c = 0; c < 16; c++) begin
      reports_of[c].delete();
    end
    tb_mouflon_trk.load_case(name);
    config_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.u_reports.discard(REPORT_CHANNEL);
    tb_mouflon_trk.send_config(0, config_words);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN, $sformatf("%s: CTRL after the configuration", name));

    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]));
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join

    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
    tb_mouflon_trk.expect_register(REG_WINDOW_DROPS, 32'd0, $sformatf("%s: WINDOW_DROPS", name));
    tb_mouflon_trk.note($sformatf("%s: %0d reports matched to the model's, %0d differ", name,
                                  tb_mouflon_trk.reports_checked, tb_mouflon_trk.reports_mismatched));
  endtask

  // Pilots in one half only give no timing error, so the reports keep the handed TIMING (third word)
  // whatever the carrier phase error.
  task automatic check_half_band();
    logic [31:0] handed;
    for (int c = 0; c < 16; c++) begin
      if (tb_mouflon_trk.channel_param(c, 1) == 32'd0) begin
        continue;
      end
      handed = tb_mouflon_trk.channel_param(c, 2);
      tb_mouflon_trk.check(reports_of[c].size() >= 3,
                           $sformatf("half_band: channel %0d sent %0d reports", c, reports_of[c].size()));
      foreach (reports_of[c][i]) begin
        report_t report;
        report = reports_of[c][i];
        tb_mouflon_trk.check(report.words[0][16] == 1'b0 && report.words[5][29:24] == 6'd32,
                             $sformatf("half_band: channel %0d period %0d has header %h and %0d pilots", c,
                                       report.words[0][15:0], report.words[0], report.words[5][29:24]));
        tb_mouflon_trk.check(report.words[1] == handed,
                             $sformatf("half_band: channel %0d period %0d reports timing %h, handed over %h", c,
                                       report.words[0][15:0], report.words[1], handed));
      end
    end
  endtask

  // Each pull-in converges, the channel then tracks with no drop, and its last timing lies within
  // 0.1 sample of the symbol start (third word, samples x 2^16).
  task automatic check_start_fraction();
    int pullins;
    int last_pullin;
    int dropped_at;
    int tracking;
    int start;
    int error;
    string outcome;
    for (int c = 0; c < 16; c++) begin
      if (tb_mouflon_trk.channel_param(c, 1) == 32'd0) begin
        continue;
      end
      start = int'(tb_mouflon_trk.channel_param(c, 2));
      pullins = 0;
      last_pullin = -1;
      dropped_at = -1;
      tracking = 0;
      error = 0;
      foreach (reports_of[c][i]) begin
        report_t report;
        report = reports_of[c][i];
        if (report.words[0][19] && dropped_at < 0) begin
          dropped_at = int'(report.words[0][15:0]);
        end
        if (report.words[0][18]) begin
          pullins++;
          last_pullin = int'(report.words[0][15:0]);
        end else if (last_pullin >= 0 && !report.words[0][16]) begin
          tracking++;
          error = int'($signed(report.words[1])) - start;
        end
      end
      outcome = (dropped_at >= 0) ? $sformatf("dropped at period %0d", dropped_at) : "not dropped";
      tb_mouflon_trk.note($sformatf("start_fraction: channel %0d: %0d pull-in updates to period %0d, %s, %s %0.3f",
                                    c, pullins, last_pullin, outcome,
                                    $sformatf("%0d tracking updates, last timing off by", tracking),
                                    real'(error) / 65536.0));
      tb_mouflon_trk.check(dropped_at < 0, $sformatf("start_fraction: channel %0d dropped at period %0d", c,
                                                     dropped_at));
      tb_mouflon_trk.check(last_pullin >= 0 && tracking >= 2,
                           $sformatf("start_fraction: channel %0d has %0d tracking updates after its pull-in", c,
                                     tracking));
      tb_mouflon_trk.check(error >= -6554 && error <= 6554,
                           $sformatf("start_fraction: channel %0d tracks %0.3f samples from the symbol start", c,
                                     real'(error) / 65536.0));
    end
  endtask

  task automatic run();
    play("half_band");
    check_half_band();
    play("start_fraction");
    check_start_fraction();
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, "PACKET_ERRORS");
  endtask

endmodule
