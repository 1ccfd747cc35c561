// Run tracking: channel reports against the model under the tracker's hazards
module tb_test_tracking;
  import tb_mouflon_pkg::*;

  int last_period [16];
  int updates_of [16];
  bit collecting;

  // pattern switches: the CONTROL in force, the one before it, and the update it may land in
  logic [31:0] control_now [16];
  logic [31:0] control_before [16];
  int switch_period [16];
  int switches;
  int late_from;

  // pilots of the window's pattern; pattern 2 turns into all pilots once it is rewritten
  function automatic bit pilots_fit(logic [31:0] control, int period, int pilots);
    int length;
    int symbol;
    int kind;
    int pattern;
    int count;
    length = (control[23:16] == 8'd0) ? 256 : int'(control[23:16]);
    symbol = period % length + int'(control[31:24]);
    if (symbol >= length) begin
      symbol -= length;
    end
    kind = (symbol <= 1) ? symbol : ((symbol % 2 == 0) ? 2 : 3);
    pattern = int'(control[8 + 2 * kind +: 2]);
    count = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_PILOT_COUNTS][8 * pattern +: 8]);
    if (period >= late_from && pattern == 2) begin
      return pilots >= count && pilots <= 32;
    end
    return pilots == count;
  endfunction

  task automatic check_pilots(report_t report);
    int channel;
    int period;
    int pilots;
    bit fits;
    channel = int'(report.words[0][23:20]);
    period = int'(report.words[0][15:0]);
    pilots = int'(report.words[5][29:24]);
    tb_mouflon_trk.check(pilots <= 32, $sformatf("channel %0d period %0d reports %0d pilots", channel, period, pilots));
    tb_mouflon_trk.check(report.words[0][16] == (pilots == 0),
                         $sformatf("channel %0d period %0d: coasted flag %0d with %0d pilots", channel, period,
                                   report.words[0][16], pilots));
    // channels with a fixed CONTROL are compared with the model, and their OFFSET moves with their timing
    if (!tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SWITCH_CHANNELS][channel]) begin
      return;
    end

    // the update in flight when CONTROL was written may use either value
    fits = pilots_fit(control_now[channel], period, pilots);
    if (period == switch_period[channel]) begin
      fits = fits || pilots_fit(control_before[channel], period, pilots);
    end
    tb_mouflon_trk.check(fits, $sformatf("channel %0d period %0d reports %0d pilots, not those of CONTROL %h",
                                         channel, period, pilots, control_now[channel]));
  endtask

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
        check_pilots(report);
        if (last_period[channel] >= 0 && period - last_period[channel] != interval) begin
          tb_mouflon_trk.fail($sformatf("channel %0d updated at period %0d after %0d, not %0d periods later",
                                        channel, period, last_period[channel], interval));
        end
        last_period[channel] = period;
        updates_of[channel]++;
      end
    end
  endtask

  // Writes CONTROL of a switched channel at a point that moves across its update from one write
  // to the next, on every other update so that the following report must show the write.
  task automatic switch_controls(int periods);
    logic [31:0] mask;
    int t;
    int position;
    longint at;
    logic [31:0] next;
    mask = tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SWITCH_CHANNELS];
    switches = 0;
    for (int period = 2; period < periods - 20; period++) begin
      int channel;
      channel = period % 16;
      if (!mask[channel] || ((period / 16) % 2 == 1)) begin
        continue;
      end
      t = int'(tb_mouflon_trk.channel_param(channel, 0));
      // from 40 samples before the window ends to 440 after, in steps of 12 samples and 3 cycles
      position = -40 + (switches * 12) % 480;
      at = longint'(288 * period + t + 32 + 256 + position);
      tb_mouflon_trk.wait_samples(at);
      tb_mouflon_trk.wait_dsp((switches * 3) % 8);
      next = (control_now[channel] == tb_mouflon_trk.channel_param(channel, 1))
             ? tb_mouflon_trk.channel_param(channel, 2) : tb_mouflon_trk.channel_param(channel, 1);
      control_before[channel] = control_now[channel];
      control_now[channel] = next;
      switch_period[channel] = period;
      tb_mouflon_trk.write_words(TARGET_CHAN_STATE, 16'(16 * channel), '{next});
      switches++;
    end
    tb_mouflon_trk.note($sformatf("%0d CONTROL writes placed across updates in flight", switches));
  endtask

  task automatic run();
    int periods;
    int late_period;
    int first_late;
    int late_words;

    tb_mouflon_trk.load_case("tracking");
    periods = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]) / 288;
    late_period = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_PERIOD]);
    first_late = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);
    late_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_WORDS]);
    late_from = late_period - 2;
    for (int c = 0; c < 16; c++) begin
      last_period[c] = -1;
      updates_of[c] = 0;
      control_now[c] = tb_mouflon_trk.channel_param(c, 1);
      control_before[c] = control_now[c];
      switch_period[c] = -1;
    end
    tb_mouflon_trk.u_packets.gap_percent = 20;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, first_late);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN, "CTRL after the configuration");

    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_INTERVAL]));
      switch_controls(late_period);
      begin
        tb_mouflon_trk.wait_samples(longint'(288 * late_period + 100));
        tb_mouflon_trk.send_config(first_late, late_words);
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]));
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join

    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
    for (int c = 0; c < 16; c++) begin
      tb_mouflon_trk.check(updates_of[c] >= 4, $sformatf("channel %0d updated %0d times", c, updates_of[c]));
    end
    tb_mouflon_trk.expect_register(REG_WINDOW_DROPS, 32'd0, "WINDOW_DROPS");
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, "PACKET_ERRORS");
    tb_mouflon_trk.note($sformatf("%0d reports matched to the model's, %0d compared word for word, %0d differ",
                                  tb_mouflon_trk.reports_checked, tb_mouflon_trk.reports_exact,
                                  tb_mouflon_trk.reports_mismatched));
  endtask

endmodule
