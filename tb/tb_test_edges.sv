// Run edges: a pull-in ended by the host, a 256-symbol frame, the lock count at its top, resets in scan mode
module tb_test_edges;
  import tb_mouflon_pkg::*;

  // channels of the case
  localparam int ABORTED = 0;
  localparam int WAITING = 1;
  localparam int LONG_FRAME = 2;
  localparam int FIRST_LOCK = 3;
  localparam int LAST_LOCK = 5;

  // the case's TRACK_LOCK: LOCK_PHASE 255, so that every tracking update is good, and LOCK_UPDATES 15
  localparam logic [31:0] TRACK_LOCK = 32'h0000_0FFF;
  localparam int LOCK_UPDATES = 15;
  localparam int PULLIN_GAP = 18;
  localparam real RESET_NS = 40.0;
  localparam real READY_LIMIT_NS = 110.0;

  bit collecting;
  int received;

  // channel reports in arrival order: header and quality word
  logic [31:0] headers_of [16][$];
  logic [31:0] quality_of [16][$];

  task automatic collect();
    report_t report;
    int channel;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        channel = int'(report.words[0][23:20]);
        received++;
        if (!tb_mouflon_trk.check_channel_report(report)) begin
          tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update",
                                        channel, report.words[0][15:0]));
        end
        headers_of[channel].push_back(report.words[0]);
        quality_of[channel].push_back(report.words[5]);
      end
    end
  endtask

  // pilots of the pattern that CONTROL selects for a period, FRAME_LEN 0 meaning 256
  function automatic int pattern_pilots(logic [31:0] control, int period);
    int length;
    int symbol;
    int kind;
    int pattern;
    length = (control[23:16] == 8'd0) ? 256 : int'(control[23:16]);
    symbol = period % length + int'(control[31:24]);
    if (symbol >= length) begin
      symbol -= length;
    end
    kind = (symbol <= 1) ? symbol : ((symbol % 2 == 0) ? 2 : 3);
    pattern = int'(control[8 + 2 * kind +: 2]);
    return int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_PILOT_COUNTS][8 * pattern +: 8]);
  endfunction

  // ------------------------------------------------------------------
  // pull-in ended by the host

  task automatic check_abort();
    int ended;
    int first_pullin;
    int last_pullin;
    int period;
    logic [31:0] header;

    // the aborted channel reports its pull-in updates up to the abort, and nothing after it
    ended = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_PERIOD]);
    tb_mouflon_trk.check(headers_of[ABORTED].size() == ended,
                         $sformatf("channel %0d made %0d reports, expected its %0d pull-in updates up to the abort",
                                   ABORTED, headers_of[ABORTED].size(), ended));
    foreach (headers_of[ABORTED][i]) begin
      header = headers_of[ABORTED][i];
      tb_mouflon_trk.check(header[18] && !header[19] && int'(header[15:0]) <= ended,
                           $sformatf("channel %0d report %h after its ACTIVE was cleared in pull-in", ABORTED,
                                     header));
    end

    // the waiting channel coasts in its slot, and starts its pull-in only once the gap has passed
    first_pullin = -1;
    last_pullin = -1;
    foreach (headers_of[WAITING][i]) begin
      header = headers_of[WAITING][i];
      period = int'(header[15:0]);
      if (header[18]) begin
        if (first_pullin < 0) begin
          first_pullin = period;
        end else begin
          tb_mouflon_trk.check(period == last_pullin + 1,
                               $sformatf("channel %0d pull-in update at period %0d after %0d", WAITING, period,
                                         last_pullin));
        end
        last_pullin = period;
        tb_mouflon_trk.check(!header[19], $sformatf("channel %0d dropped at period %0d", WAITING, period));
      end else if (first_pullin < 0) begin
        tb_mouflon_trk.check(header[16], $sformatf("channel %0d waiting for its pull-in made an update that is not coasted at period %0d",
                                                   WAITING, period));
      end
    end
    tb_mouflon_trk.check(first_pullin >= ended + PULLIN_GAP + 1,
                         $sformatf("channel %0d started its pull-in at period %0d, the pull-in before ended at %0d",
                                   WAITING, first_pullin, ended));
    tb_mouflon_trk.check(last_pullin >= 0 && !headers_of[WAITING][$][18],
                         $sformatf("channel %0d did not leave its pull-in", WAITING));

    // once the pull-in has ended, every other channel gets its own windows until the next pull-in
    for (int c = 0; c < 16; c++) begin
      if (c == ABORTED || c == WAITING) begin
        continue;
      end
      foreach (headers_of[c][i]) begin
        period = int'(headers_of[c][i][15:0]);
        if (period > ended + 2 && period < first_pullin) begin
          tb_mouflon_trk.check(int'(quality_of[c][i][29:24]) == pattern_pilots(tb_mouflon_trk.channel_param(c, 1), period),
                               $sformatf("channel %0d period %0d reports %0d pilots after the pull-in ended", c,
                                         period, quality_of[c][i][29:24]));
        end
      end
    end
    tb_mouflon_trk.note($sformatf("pull-in of channel %0d ended by the host at period %0d, the next ran periods %0d to %0d",
                                  ABORTED, ended, first_pullin, last_pullin));
  endtask

  // ------------------------------------------------------------------
  // channel of a 256-symbol frame

  task automatic check_long_frame();
    logic [31:0] control;
    int period;
    control = tb_mouflon_trk.channel_param(LONG_FRAME, 1);
    tb_mouflon_trk.check(control[23:16] == 8'd0, $sformatf("channel %0d CONTROL %h has a FRAME_LEN", LONG_FRAME, control));
    tb_mouflon_trk.check(headers_of[LONG_FRAME].size() >= 3,
                         $sformatf("channel %0d made %0d reports", LONG_FRAME, headers_of[LONG_FRAME].size()));
    foreach (headers_of[LONG_FRAME][i]) begin
      period = int'(headers_of[LONG_FRAME][i][15:0]);
      tb_mouflon_trk.check(int'(quality_of[LONG_FRAME][i][29:24]) == pattern_pilots(control, period),
                           $sformatf("channel %0d period %0d reports %0d pilots, a 256-symbol frame gives %0d",
                                     LONG_FRAME, period, quality_of[LONG_FRAME][i][29:24],
                                     pattern_pilots(control, period)));
    end
  endtask

  // ------------------------------------------------------------------
  // lock count from a restored LOCK word; every tracking update is good, coasted ones leave it

  task automatic check_lock();
    logic [31:0] header;
    int count;
    bit locked;
    int top;
    top = 0;
    for (int c = FIRST_LOCK; c <= LAST_LOCK; c++) begin
      count = int'(tb_mouflon_trk.channel_param(c, 2) & 32'hF);
      locked = tb_mouflon_trk.channel_param(c, 2)[4];
      tb_mouflon_trk.check(headers_of[c].size() >= 3, $sformatf("channel %0d made %0d reports", c, headers_of[c].size()));
      foreach (headers_of[c][i]) begin
        header = headers_of[c][i];
        if (!header[16]) begin
          if (count == 15) begin
            top++;
          end
          count = (count == 15) ? 15 : count + 1;
          locked = locked || (count >= LOCK_UPDATES);
        end
        tb_mouflon_trk.check(header[17] == locked,
                             $sformatf("channel %0d period %0d reports LOCKED %0d, expected %0d with LOCK_COUNT %0d", c,
                                       header[15:0], header[17], locked, count));
      end
    end
    tb_mouflon_trk.check(top >= 3, $sformatf("only %0d updates found LOCK_COUNT at 15", top));
    tb_mouflon_trk.note($sformatf("%0d good updates found LOCK_COUNT at 15", top));
  endtask

  // ------------------------------------------------------------------
  // resets in scan mode

  // Waits from a pin's release until pkt_in_ready rises, sampled just after each clk_sys edge.
  task automatic ready_after(real released, string what, output real latency);
    while (!tb_mouflon_trk.pkt_in_ready && $realtime - released < 4.0 * READY_LIMIT_NS) begin
      @(posedge tb_mouflon_trk.clk_sys);
      #0.5;
    end
    latency = $realtime - 0.5 - released;
    tb_mouflon_trk.check(tb_mouflon_trk.pkt_in_ready && latency <= READY_LIMIT_NS,
                         $sformatf("pkt_in_ready rose %0.1f ns after %s", latency, what));
  endtask

  // Pulses one or both pins for the minimum length, 3.1 ns after a clk_sys edge. The outputs that a
  // clk_sys reset clears must be low at once.
  task automatic pulse(bit dsp, bit sys, string what, output real latency);
    real released;
    @(posedge tb_mouflon_trk.clk_sys);
    #3.1;
    tb_mouflon_trk.check(tb_mouflon_trk.pkt_in_ready, $sformatf("pkt_in_ready is low before %s", what));
    if (dsp) begin
      tb_mouflon_trk.rst_dsp_n = 1'b0;
    end
    if (sys) begin
      tb_mouflon_trk.rst_sys_n = 1'b0;
    end
    #0.5;
    tb_mouflon_trk.check(!tb_mouflon_trk.pkt_in_ready, $sformatf("pkt_in_ready is high as %s starts", what));
    if (sys) begin
      tb_mouflon_trk.check(!tb_mouflon_trk.pkt_out_valid && !tb_mouflon_trk.irq,
                           $sformatf("pkt_out_valid %0d and irq %0d as %s starts", tb_mouflon_trk.pkt_out_valid,
                                     tb_mouflon_trk.irq, what));
    end
    #(RESET_NS - 1.0);
    tb_mouflon_trk.check(!tb_mouflon_trk.pkt_in_ready, $sformatf("pkt_in_ready is high in %s", what));
    #0.5;
    tb_mouflon_trk.rst_dsp_n = 1'b1;
    tb_mouflon_trk.rst_sys_n = 1'b1;
    released = $realtime;
    ready_after(released, what, latency);
  endtask

  task automatic expect_cleared(string what);
    logic [31:0] values [$];
    tb_mouflon_trk.read_registers(REG_CTRL, 5, values);
    foreach (values[i]) begin
      tb_mouflon_trk.check_equal(values[i], 32'd0, $sformatf("register %h after %s", i, what));
    end
    tb_mouflon_trk.read_registers(REG_TRACK_GAINS, 4, values);
    foreach (values[i]) begin
      tb_mouflon_trk.check_equal(values[i], 32'd0, $sformatf("register %h after %s", 16 + i, what));
    end
    tb_mouflon_trk.read_registers(REG_STATUS, 9, values);
    foreach (values[i]) begin
      tb_mouflon_trk.check_equal(values[i], (i == 8) ? ID_VALUE : 32'd0, $sformatf("register %h after %s", 32 + i, what));
    end
  endtask

  task automatic scan_mode_resets();
    real functional_sys;
    real functional_dsp;
    real scan_sys;
    real scan_dsp;
    real scan_both;
    logic [31:0] values [$];
    report_t report;
    bit found;

    // the functional mode first, for the release times
    tb_mouflon_trk.u_reports.ready_percent = 100;
    pulse(1'b0, 1'b1, "rst_sys_n in functional mode", functional_sys);
    pulse(1'b1, 1'b0, "rst_dsp_n in functional mode", functional_dsp);

    // Scan mode passes each pin straight to its domain, so nothing waits for a synchronizer.
    tb_mouflon_trk.scan_mode = 1'b1;
    tb_mouflon_trk.wait_sys(4);
    tb_mouflon_trk.write_register(REG_TRACK_GAINS, 32'h0012_3456);
    tb_mouflon_trk.write_register(REG_TRACK_LOCK, 32'h00A5_0C21);
    tb_mouflon_trk.write_register(REG_CTRL, CTRL_IRQ_EN);
    tb_mouflon_trk.expect_register(REG_TRACK_GAINS, 32'h0012_3456, "TRACK_GAINS in scan mode");

    // a read response held on pkt_out raises irq, and a clk_sys reset cuts it
    tb_mouflon_trk.u_reports.ready_percent = 0;
    tb_mouflon_trk.wait_sys(2);
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd3, TARGET_REGISTERS, REG_SLOT_VALID)});
    tb_mouflon_trk.wait_sys(200);
    tb_mouflon_trk.check(tb_mouflon_trk.pkt_out_valid && tb_mouflon_trk.irq,
                         $sformatf("pkt_out_valid %0d and irq %0d with a read response waiting and IRQ_EN set",
                                   tb_mouflon_trk.pkt_out_valid, tb_mouflon_trk.irq));
    pulse(1'b0, 1'b1, "rst_sys_n in scan mode", scan_sys);
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.wait_sys(20);
    tb_mouflon_trk.check(!tb_mouflon_trk.pkt_out_valid && !tb_mouflon_trk.irq,
                         "the read response cut by rst_sys_n in scan mode is sent again");
    tb_mouflon_trk.read_registers(REG_CTRL, 1, values);
    tb_mouflon_trk.check_equal(values[0], CTRL_IRQ_EN, "CTRL after rst_sys_n in scan mode");
    tb_mouflon_trk.read_registers(REG_TRACK_GAINS, 3, values);
    tb_mouflon_trk.check_equal(values[0], 32'h0012_3456, "TRACK_GAINS after rst_sys_n in scan mode");
    tb_mouflon_trk.check_equal(values[2], 32'h00A5_0C21, "TRACK_LOCK after rst_sys_n in scan mode");
    tb_mouflon_trk.wait_sys(10);
    found = tb_mouflon_trk.u_reports.take(REPORT_READ, report);
    tb_mouflon_trk.check(!found, $sformatf("a read response %h is left over", report.words[0]));

    // a clk_dsp reset alone, then both, clear every register
    pulse(1'b1, 1'b0, "rst_dsp_n in scan mode", scan_dsp);
    expect_cleared("rst_dsp_n in scan mode");
    tb_mouflon_trk.write_register(REG_TRACK_GAINS, 32'h0065_4321);
    tb_mouflon_trk.expect_register(REG_TRACK_GAINS, 32'h0065_4321, "TRACK_GAINS written after rst_dsp_n in scan mode");
    pulse(1'b1, 1'b1, "both resets in scan mode", scan_both);
    expect_cleared("both resets in scan mode");

    tb_mouflon_trk.check(scan_sys < functional_sys,
                         $sformatf("pkt_in_ready rose %0.1f ns after rst_sys_n in scan mode, %0.1f ns in functional mode",
                                   scan_sys, functional_sys));
    tb_mouflon_trk.check(scan_dsp < functional_dsp,
                         $sformatf("pkt_in_ready rose %0.1f ns after rst_dsp_n in scan mode, %0.1f ns in functional mode",
                                   scan_dsp, functional_dsp));
    tb_mouflon_trk.note($sformatf("pkt_in_ready after rst_sys_n %0.1f ns, rst_dsp_n %0.1f ns; in scan mode %0.1f, %0.1f and both %0.1f ns",
                                  functional_sys, functional_dsp, scan_sys, scan_dsp, scan_both));

    // back to the functional mode
    tb_mouflon_trk.scan_mode = 1'b0;
    tb_mouflon_trk.wait_sys(4);
    tb_mouflon_trk.write_register(REG_TRACK_AIDING, 32'h0000_0E56);
    tb_mouflon_trk.expect_register(REG_TRACK_AIDING, 32'h0000_0E56, "TRACK_AIDING after scan mode");
  endtask

  // ------------------------------------------------------------------

  task automatic run();
    int config_words;
    int late_words;
    longint samples;
    logic [31:0] values [$];

    tb_mouflon_trk.load_case("edges");
    config_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);
    late_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_WORDS]);
    samples = longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]);
    tb_mouflon_trk.u_packets.gap_percent = 10;
    received = 0;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, config_words);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN, "CTRL after the configuration");
    tb_mouflon_trk.expect_register(REG_TRACK_LOCK, TRACK_LOCK, "TRACK_LOCK after the configuration");

    // the host clears ACTIVE of the channel in pull-in while one of its updates is in flight
    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LATE_SAMPLE]) - 1);
        tb_mouflon_trk.send_config(config_words, late_words);
        tb_mouflon_trk.wait_samples(samples);
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join

    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]),
                                       int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]));
    tb_mouflon_trk.note($sformatf("%0d reports compared with the model, %0d differ", tb_mouflon_trk.reports_checked,
                                  tb_mouflon_trk.reports_mismatched));
    check_abort();
    check_long_frame();
    check_lock();

    // counters: one report for every update, nothing dropped, the time base still locked
    tb_mouflon_trk.read_registers(REG_STATUS, 8, values);
    tb_mouflon_trk.check_equal(values[0], 32'd1, "STATUS after the samples");
    tb_mouflon_trk.check_equal(values[1], 32'((samples - 1) / 288), "PERIOD after the samples");
    tb_mouflon_trk.check_equal(values[2], 32'(received), "UPDATES against the channel reports");
    tb_mouflon_trk.check_equal(values[5], 32'd0, "WINDOW_DROPS");
    tb_mouflon_trk.check_equal(values[6], 32'd0, "REPORT_DROPS");
    tb_mouflon_trk.check_equal(values[7], 32'd0, "PACKET_ERRORS");

    scan_mode_resets();
  endtask

endmodule
