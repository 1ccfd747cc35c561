// Run acquisition: detection, hand-over from the neighbour shifts, pull-in and its limit
module tb_test_acquisition;
  import tb_mouflon_pkg::*;

  localparam int DETECT_DEPTH = 6 * 256;

  logic [31:0] detections [DETECT_DEPTH];
  int detections_seen;
  bit collecting;

  int last_period [16];
  int last_pullin [16];
  int pullin_run [16];
  int pullin_updates [16];
  bit dropped [16];
  logic [31:0] last_doppler [16];

  function automatic bit near(int value, int target);
    return value >= target - 1 && value <= target + 1;
  endfunction

  task automatic check_detection(report_t report);
    int entry;
    int seq;
    int shift;
    int position;
    bit known;
    entry = detections_seen;
    detections_seen++;
    if (entry >= int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_DETECTIONS])) begin
      tb_mouflon_trk.fail($sformatf("detection %0d (%h) is more than the model gives", entry, report.words[0]));
      return;
    end
    for (int w = 0; w < 6; w++) begin
      tb_mouflon_trk.check_equal(report.words[w], detections[6 * entry + w],
                                 $sformatf("detection %0d word %0d", entry, w));
    end

    // the shift and position of a satellite in the sync window
    seq = int'(report.words[0][22]);
    shift = int'($signed(report.words[0][15:8]));
    position = int'(report.words[0][7:0]);
    known = 1'b0;
    for (int c = 0; c < 16; c++) begin
      logic [31:0] truth;
      truth = tb_mouflon_trk.channel_param(c, 0);
      if (truth != 32'd0 && int'(truth[31]) == seq && near(shift, int'($signed(truth[15:8])))) begin
        known = 1'b1;
        tb_mouflon_trk.check(near(position, int'(truth[7:0])),
                             $sformatf("detection of sequence %0d at shift %0d has position %0d, the symbol is at %0d",
                                       seq, shift, position, truth[7:0]));
      end
    end
    tb_mouflon_trk.check(known, $sformatf("detection of sequence %0d at shift %0d where no satellite is", seq, shift));
  endtask

  task automatic check_update(report_t report);
    int channel;
    int period;
    bit pullin;
    channel = int'(report.words[0][23:20]);
    period = int'(report.words[0][15:0]);
    pullin = report.words[0][18];
    if (!tb_mouflon_trk.check_channel_report(report)) begin
      tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update", channel, period));
    end
    tb_mouflon_trk.check(!dropped[channel], $sformatf("channel %0d reported period %0d after it was dropped",
                                                     channel, period));

    // pull-in takes consecutive periods, at most 16 of them
    if (pullin) begin
      if (last_pullin[channel] == period - 1) begin
        pullin_run[channel]++;
      end else begin
        pullin_run[channel] = 1;
      end
      pullin_updates[channel]++;
      tb_mouflon_trk.check(pullin_run[channel] <= 16, $sformatf("channel %0d has %0d pull-in updates in a row",
                                                               channel, pullin_run[channel]));
      last_pullin[channel] = period;
    end else if (last_period[channel] >= 0 && last_period[channel] > last_pullin[channel] + 3) begin
      // outside pull-in and the windows it had already asked for, a channel updates every 16 periods
      tb_mouflon_trk.check(period - last_period[channel] == 16,
                           $sformatf("channel %0d updated at period %0d after %0d, not 16 periods later",
                                     channel, period, last_period[channel]));
    end
    if (report.words[0][19]) begin
      dropped[channel] = 1'b1;
      tb_mouflon_trk.check(pullin && pullin_run[channel] == 16,
                           $sformatf("channel %0d dropped after %0d pull-in updates", channel, pullin_run[channel]));
    end
    if (!report.words[0][16]) begin
      last_doppler[channel] = report.words[2];
    end
    last_period[channel] = period;
  endtask

  task automatic collect();
    report_t report;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_DETECTION, report)) begin
        check_detection(report);
      end
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        check_update(report);
      end
    end
  endtask

  task automatic run();
    int late_first;
    int late_words;
    longint late_sample;
    int error_hz;

    tb_mouflon_trk.load_case("acquisition");
    if (tb_mouflon_trk.params[tb_mouflon_trk.PARAM_DETECTIONS] > 0) begin
      $readmemh("tests/cases/bench/acquisition_detect.hex", detections, 0,
                6 * int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_DETECTIONS]) - 1);
    end
    late_first = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);
    late_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_WORDS]);
    late_sample = longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_SAMPLE]);
    detections_seen = 0;
    for (int c = 0; c < 16; c++) begin
      last_period[c] = -1;
      last_pullin[c] = -100;
      pullin_run[c] = 0;
      pullin_updates[c] = 0;
      dropped[c] = 1'b0;
      last_doppler[c] = 32'd0;
    end
    tb_mouflon_trk.u_packets.gap_percent = 15;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, late_first);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_ACQ_EN, "CTRL after the configuration");

    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        // the hand-overs must land in the model's period, well clear of its boundaries
        tb_mouflon_trk.wait_samples(late_sample - 60);
        tb_mouflon_trk.send_config(late_first, late_words);
        tb_mouflon_trk.check(tb_mouflon_trk.u_samples.sent < late_sample + 100,
                             "the hand-over packets took more than 160 samples");
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]));
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join

    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
    tb_mouflon_trk.check(detections_seen == int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_DETECTIONS]),
                         $sformatf("%0d detections, the model gives %0d", detections_seen,
                                   tb_mouflon_trk.params[tb_mouflon_trk.PARAM_DETECTIONS]));

    // the three pulled-in channels end within 500 Hz of the true Doppler, the fourth is dropped
    for (int c = 0; c < 3; c++) begin
      error_hz = int'(real'($signed(last_doppler[c] - tb_mouflon_trk.channel_param(c, 2))) * 10.24e6 / 4294967296.0);
      tb_mouflon_trk.check(pullin_updates[c] > 0, $sformatf("channel %0d had no pull-in", c));
      tb_mouflon_trk.check(error_hz >= -500 && error_hz <= 500,
                           $sformatf("channel %0d ends %0d Hz from the true Doppler", c, error_hz));
      tb_mouflon_trk.note($sformatf("channel %0d: %0d pull-in updates, Doppler error %0d Hz", c, pullin_updates[c],
                                    error_hz));
    end
    tb_mouflon_trk.check(dropped[3], "channel 3, handed over with no signal, was not dropped");
    tb_mouflon_trk.expect_register(REG_DETECTIONS, 32'(detections_seen), "DETECTIONS");
    tb_mouflon_trk.expect_register(REG_WINDOW_DROPS, 32'd0, "WINDOW_DROPS");
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS");
    tb_mouflon_trk.note($sformatf("%0d channel reports compared with the model word for word, %0d differ; %0d detections",
                                  tb_mouflon_trk.reports_exact, tb_mouflon_trk.reports_mismatched, detections_seen));
  endtask

endmodule
