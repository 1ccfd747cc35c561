// Run loops: loop arithmetic against the model, a clk_dsp reset in a scan, and RUN cleared in mid-traffic
module tb_test_loops;
  import tb_mouflon_pkg::*;

  localparam int MODE_MODEL = 0;
  localparam int MODE_QUIET = 1;
  localparam int MODE_FREE = 2;
  localparam int FRAME_SAMPLES = 5 * 288;

  int mode;
  bit collecting;

  // channel reports of the last lock: the periods of each channel in order
  bit counting;
  int periods_of [16][$];

  // Cycles from the last sample of channel 3's window to the write that clears RUN, which takes effect
  // about 9 cycles later. The sequencer asks for the channel's NCO values as the window ends and has
  // them about 25 cycles later, so the first six points fall while it waits for the answer, the next
  // four while it holds the answer for the job, and the last one with no request open.
  int clear_at [11] = '{-8, -4, 0, 4, 8, 12, 16, 100, 400, 700, -400};

  task automatic collect();
    report_t report;
    int channel;
    int period;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        channel = int'(report.words[0][23:20]);
        period = int'(report.words[0][15:0]);
        if (mode == MODE_MODEL) begin
          if (!tb_mouflon_trk.check_channel_report(report)) begin
            tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update",
                                          channel, period));
          end
        end else if (mode == MODE_QUIET) begin
          tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d after a clk_dsp reset, before its CONTROL",
                                        channel, period));
        end else if (counting) begin
          tb_mouflon_trk.check(report.words[0][19:18] == 2'b00,
                               $sformatf("channel %0d period %0d report is dropped or in pull-in", channel, period));
          periods_of[channel].push_back(period);
        end
      end
      tb_mouflon_trk.u_reports.discard(REPORT_DETECTION);
    end
  endtask

  // the first frame mark at least a margin of samples from now
  function automatic longint next_mark(longint margin);
    longint from;
    from = tb_mouflon_trk.u_samples.sent + margin;
    return ((from + FRAME_SAMPLES - 1) / FRAME_SAMPLES) * FRAME_SAMPLES;
  endfunction

  task automatic write_ctrl(logic [31:0] value);
    tb_mouflon_trk.write_register(REG_CTRL, value);
    tb_mouflon_trk.wait_sent(20.0);
  endtask

  // Waits until a sample count has been sent, moved by a signed number of cycles.
  task automatic wait_moved(longint samples, int cycles);
    int whole;
    whole = (cycles >= 0) ? cycles / 8 : -((7 - cycles) / 8);
    tb_mouflon_trk.wait_samples(samples + longint'(whole));
    tb_mouflon_trk.wait_dsp(cycles - 8 * whole);
  endtask

  // RUN low for 40 samples (320 cycles, the minimum is 256), then set again; returns the mark that relocks
  task automatic toggle_run(output longint relock);
    write_ctrl(CTRL_ACQ_EN);
    tb_mouflon_trk.wait_samples(tb_mouflon_trk.u_samples.sent + 40);
    write_ctrl(CTRL_RUN | CTRL_ACQ_EN);
    relock = next_mark(8);
  endtask

  task automatic run();
    int config_words;
    longint reset_sample;
    longint relock;
    longint window_end;
    int updates;
    logic [31:0] values [$];

    tb_mouflon_trk.load_case("loops");
    window_end = longint'(tb_mouflon_trk.channel_param(3, 0)) + 32 + 256;
    config_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);
    reset_sample = longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_RESET_SAMPLE]);
    tb_mouflon_trk.u_packets.gap_percent = 10;
    mode = MODE_MODEL;
    counting = 1'b0;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, config_words);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_ACQ_EN, "CTRL after the configuration");

    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        // a clk_dsp reset in the middle of a scan; a report already on pkt_out may still finish
        tb_mouflon_trk.wait_samples(reset_sample);
        tb_mouflon_trk.rst_dsp_n = 1'b0;
        #(40.0);
        tb_mouflon_trk.rst_dsp_n = 1'b1;
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_sys(200);
        tb_mouflon_trk.check_expected_seen(2, int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_RESET_PERIOD]));
        tb_mouflon_trk.note($sformatf("%0d reports compared with the model before the reset",
                                      tb_mouflon_trk.reports_checked));

        // nothing comes out until the host has handed the channels over again
        mode = MODE_QUIET;
        tb_mouflon_trk.read_registers(REG_CTRL, 1, values);
        tb_mouflon_trk.check_equal(values[0], 32'd0, "CTRL after a clk_dsp reset");
        tb_mouflon_trk.read_registers(REG_STATUS, 1, values);
        tb_mouflon_trk.check_equal(values[0], 32'd0, "STATUS after a clk_dsp reset");

        // the same case again from its first sample, compared with the model in full
        tb_mouflon_trk.load_case("loops");
        tb_mouflon_trk.send_config(0, config_words);
        tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_ACQ_EN, "CTRL after the second configuration");
        tb_mouflon_trk.u_samples.repeating = 1'b1;
        mode = MODE_MODEL;
        tb_mouflon_trk.u_samples.start();
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD] + 3) * 288 + 200);
        tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                           int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
        tb_mouflon_trk.note($sformatf("%0d reports compared with the model after the reset, %0d differ",
                                      tb_mouflon_trk.reports_checked, tb_mouflon_trk.reports_mismatched));

        // RUN cleared during steady traffic, then in each frame after the time base locks again at a point
        // around the end of the window of channel 3 in period 3
        mode = MODE_FREE;
        tb_mouflon_trk.u_packets.gap_percent = 0;
        toggle_run(relock);
        foreach (clear_at[k]) begin
          wait_moved(relock + 3 * 288 + window_end, clear_at[k]);
          toggle_run(relock);
        end

        // after the last relock every channel updates twice, 16 periods apart
        tb_mouflon_trk.wait_samples(relock + 288);
        counting = 1'b1;
        tb_mouflon_trk.wait_samples(relock + 35 * 288);
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join

    updates = 0;
    for (int c = 0; c < 16; c++) begin
      updates += periods_of[c].size();
      tb_mouflon_trk.check(periods_of[c].size() >= 2,
                           $sformatf("channel %0d updated %0d times after RUN was set again", c, periods_of[c].size()));
      for (int i = 1; i < periods_of[c].size(); i++) begin
        tb_mouflon_trk.check(periods_of[c][i] - periods_of[c][i - 1] == 16,
                             $sformatf("channel %0d updated at period %0d after %0d once RUN was set again", c,
                                       periods_of[c][i], periods_of[c][i - 1]));
      end
    end
    tb_mouflon_trk.note($sformatf("RUN cleared %0d times, then %0d updates after the last lock", $size(clear_at) + 1,
                                  updates));
    tb_mouflon_trk.expect_register(REG_WINDOW_DROPS, 32'd0, "WINDOW_DROPS");
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, "PACKET_ERRORS");
  endtask

endmodule
