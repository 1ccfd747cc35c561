// Run queue: sync windows served ahead of older channel windows, reports in served order
module tb_test_queue;
  import tb_mouflon_pkg::*;

  // parameters that this case adds to the common ones
  localparam int PARAM_QUEUE_DEPTH = 11;
  localparam int PARAM_OVERTAKES = 12;
  localparam int PARAM_OVERTAKEN = 18;
  localparam int PARAM_MARGIN = 19;

  bit collecting;
  int last_entry;
  int in_order;

  // The case lists the model's reports in the order its updates finish. The tracker updates one job
  // at a time and reports of one type leave in the order they were made, so the reports come in
  // the order in which the sequencer started the channel jobs.
  task automatic collect();
    report_t report;
    int channel;
    int period;
    int entry;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        channel = int'(report.words[0][23:20]);
        period = int'(report.words[0][15:0]);
        if (!tb_mouflon_trk.check_channel_report(report)) begin
          tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update",
                                        channel, period));
          continue;
        end
        entry = tb_mouflon_trk.expected_at[tb_mouflon_trk.report_key(report.words[0])];
        if (entry < last_entry) begin
          tb_mouflon_trk.fail($sformatf("channel %0d period %0d reported after a window the model serves later",
                                        channel, period));
        end else begin
          in_order++;
        end
        last_entry = entry;
      end

      // the search never detects with this threshold
      while (tb_mouflon_trk.u_reports.take(REPORT_DETECTION, report)) begin
        tb_mouflon_trk.fail($sformatf("detection report %h, which the model does not make", report.words[0]));
      end
    end
  endtask

  task automatic run();
    logic [31:0] overtaken;
    int key;

    tb_mouflon_trk.load_case("queue");
    overtaken = tb_mouflon_trk.params[PARAM_OVERTAKEN];
    last_entry = -1;
    in_order = 0;
    tb_mouflon_trk.u_packets.gap_percent = 10;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]));
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_ACQ_EN, "CTRL after the configuration");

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

    // the first channel window that a sync window passed in the queue was served and reported
    key = int'({overtaken[19:16], overtaken[15:0]});
    tb_mouflon_trk.check(tb_mouflon_trk.expected_seen.exists(key),
                         $sformatf("no report of channel %0d for period %0d, the window a sync window passed",
                                   overtaken[19:16], overtaken[15:0]));
    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
    tb_mouflon_trk.expect_register(REG_WINDOW_DROPS, 32'd0, "WINDOW_DROPS");
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, "PACKET_ERRORS");
    tb_mouflon_trk.note($sformatf("the model queues at most %0d windows and serves %0d sync windows ahead of an older channel window, the first channel %0d period %0d, each by at least %0d cycles",
                                  tb_mouflon_trk.params[PARAM_QUEUE_DEPTH], tb_mouflon_trk.params[PARAM_OVERTAKES],
                                  overtaken[19:16], overtaken[15:0], tb_mouflon_trk.params[PARAM_MARGIN]));
    tb_mouflon_trk.note($sformatf("%0d reports compared with the model word for word, %0d differ, %0d in served order",
                                  tb_mouflon_trk.reports_checked, tb_mouflon_trk.reports_mismatched, in_order));
  endtask

endmodule
