// Run gap: a pull-in ended by the host among hypothesis jobs, and the pull-in that waits for it
module tb_test_gap;
  import tb_mouflon_pkg::*;

  // channels of the cases
  localparam int ENDED = 2;
  localparam int WAITING = 6;
  localparam int PULLIN_GAP = 18;

  bit collecting;
  logic [31:0] headers_of [16][$];

  task automatic collect();
    report_t report;
    int channel;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        channel = int'(report.words[0][23:20]);
        if (!tb_mouflon_trk.check_channel_report(report)) begin
          tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update",
                                        channel, report.words[0][15:0]));
        end
        headers_of[channel].push_back(report.words[0]);
      end
      tb_mouflon_trk.u_reports.discard(REPORT_DETECTION);
    end
  endtask

  task automatic run_case(string name);
    int late_first;
    longint late_sample;
    int ended_updates;
    int last_ended;
    int first_pullin;
    int last_pullin;
    logic [31:0] header;

    tb_mouflon_trk.load_case(name);
    late_first = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);
    late_sample = longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_SAMPLE]);
    ended_updates = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_PERIOD]);
    for (int c = 0; c < 16; c++) begin
      headers_of[c].delete();
    end
    tb_mouflon_trk.u_packets.gap_percent = 10;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, late_first);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_ACQ_EN, "CTRL after the configuration");
    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        // the clear must reach the channel while it is in flight for the update the model names
        tb_mouflon_trk.wait_samples(late_sample - 60);
        tb_mouflon_trk.send_config(late_first, int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_WORDS]));
        tb_mouflon_trk.check(tb_mouflon_trk.u_samples.sent < late_sample + 60,
                             $sformatf("%s: the write that clears ACTIVE took more than 120 samples", name));
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]));
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join
    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));

    // the ended channel reports its pull-in updates up to the clear, and nothing after it
    last_ended = -1;
    foreach (headers_of[ENDED][i]) begin
      header = headers_of[ENDED][i];
      tb_mouflon_trk.check(header[18] && !header[19],
                           $sformatf("%s: channel %0d report %h is not a pull-in update", name, ENDED, header));
      last_ended = int'(header[15:0]);
    end
    tb_mouflon_trk.check(headers_of[ENDED].size() == ended_updates,
                         $sformatf("%s: channel %0d made %0d reports, expected its %0d pull-in updates up to the clear",
                                   name, ENDED, headers_of[ENDED].size(), ended_updates));

    // the waiting channel pulls in when the model says, never before a job of 18 periods after the end
    first_pullin = -1;
    last_pullin = -1;
    foreach (headers_of[WAITING][i]) begin
      header = headers_of[WAITING][i];
      if (header[18]) begin
        if (first_pullin < 0) begin
          first_pullin = int'(header[15:0]);
        end else begin
          tb_mouflon_trk.check(int'(header[15:0]) == last_pullin + 1,
                               $sformatf("%s: channel %0d pull-in update at period %0d after %0d", name, WAITING,
                                         header[15:0], last_pullin));
        end
        last_pullin = int'(header[15:0]);
      end
    end
    tb_mouflon_trk.check(first_pullin >= last_ended + PULLIN_GAP,
                         $sformatf("%s: channel %0d pulled in at period %0d, the pull-in before ended after period %0d",
                                   name, WAITING, first_pullin, last_ended));
    tb_mouflon_trk.check_equal(32'(first_pullin), tb_mouflon_trk.channel_param(WAITING, 2),
                               $sformatf("%s: first pull-in period of channel %0d", name, WAITING));
    tb_mouflon_trk.check(headers_of[WAITING].size() > 0 && !headers_of[WAITING][$][18],
                         $sformatf("%s: channel %0d did not leave its pull-in", name, WAITING));
    tb_mouflon_trk.note($sformatf("%s: channel %0d pulled in until period %0d, channel %0d from period %0d to %0d",
                                  name, ENDED, last_ended, WAITING, first_pullin, last_pullin));
  endtask

  task automatic run();
    run_case("gap_2");
    run_case("gap_3");
    run_case("gap_4");
  endtask

endmodule
