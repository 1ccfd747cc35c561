// Mouflon-TRK self-checking testbench: clocks, resets, stream drivers and common checks.
// The run is chosen by +test=NAME. Each run drives the block through its ports only and
// compares reports with values precomputed from the reference model in tests/cases/bench.
module tb_mouflon_trk;
  import tb_mouflon_pkg::*;

  // clocks
  logic clk_dsp;
  logic clk_sys;
  real dsp_period;
  real sys_period;
  real sys_start;

  // ports
  logic rst_dsp_n;
  logic rst_sys_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic irq;
  logic smp_valid;
  logic [31:0] smp_data;
  logic smp_mark;
  logic pkt_in_valid;
  logic pkt_in_ready;
  logic [31:0] pkt_in_data;
  logic pkt_in_last;
  logic pkt_out_valid;
  logic pkt_out_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_last;

  // bookkeeping
  string test;
  int errors;
  string first_error;
  real watchdog_us;
  longint dsp_cycles;

  initial begin
    clk_dsp = 1'b0;
    clk_sys = 1'b0;
    rst_dsp_n = 1'b1;
    rst_sys_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    errors = 0;
    first_error = "";
    watchdog_us = 2000.0;
    dsp_cycles = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
  end

  // Both reset pins fall before the first clock edge, so that every flop starts in reset
  // whatever its state at time 0. The run releases them.
  initial begin
    #0.5;
    rst_dsp_n = 1'b0;
    rst_sys_n = 1'b0;
  end

  // clk_dsp from +period_ns, clk_sys at 20 ns with its own phase. Edges are placed from the
  // run's start so that rounding to the time step does not lengthen the period.
  initial begin
    real edge_at;
    dsp_period = 12.207;
    void'($value$plusargs("period_ns=%f", dsp_period));
    edge_at = 0.0;
    forever begin
      edge_at += dsp_period / 2.0;
      #(edge_at - $realtime);
      clk_dsp = ~clk_dsp;
    end
  end

  initial begin
    real edge_at;
    sys_period = 20.0;
    sys_start = 7.31;
    edge_at = sys_start;
    #(sys_start);
    forever begin
      clk_sys = ~clk_sys;
      edge_at += sys_period / 2.0;
      #(edge_at - $realtime);
    end
  end

  always @(posedge clk_dsp) begin
    dsp_cycles++;
  end

  mouflon_trk dut (
    .clk_dsp(clk_dsp),
    .clk_sys(clk_sys),
    .rst_dsp_n(rst_dsp_n),
    .rst_sys_n(rst_sys_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(irq),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_mark(smp_mark),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_data(pkt_in_data),
    .pkt_in_last(pkt_in_last),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_last(pkt_out_last)
  );

  tb_sample_source u_samples (
    .clk(clk_dsp),
    .valid(smp_valid),
    .data(smp_data),
    .mark(smp_mark)
  );

  tb_packet_source u_packets (
    .clk(clk_sys),
    .rst_sys_n(rst_sys_n),
    .rst_dsp_n(rst_dsp_n),
    .valid(pkt_in_valid),
    .ready(pkt_in_ready),
    .data(pkt_in_data),
    .last(pkt_in_last)
  );

  tb_report_sink u_reports (
    .clk(clk_sys),
    .rst_sys_n(rst_sys_n),
    .rst_dsp_n(rst_dsp_n),
    .valid(pkt_out_valid),
    .ready(pkt_out_ready),
    .data(pkt_out_data),
    .last(pkt_out_last)
  );

  // runs
  tb_test_registers u_test_registers ();
  tb_test_resets u_test_resets ();
  tb_test_workload u_test_workload ();
  tb_test_acquisition u_test_acquisition ();
  tb_test_tracking u_test_tracking ();
  tb_test_loops u_test_loops ();
  tb_test_reads u_test_reads ();
  tb_test_queue u_test_queue ();
  tb_test_edges u_test_edges ();
  tb_test_timing u_test_timing ();
  tb_test_gap u_test_gap ();
  tb_test_races u_test_races ();

  // ------------------------------------------------------------------
  // checks
  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 40) begin
      $display("ERROR %0t %s", $time, text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  function automatic void check_equal(logic [31:0] seen, logic [31:0] expected, string what);
    if (seen !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %0t %s", $time, text);
  endfunction

  // the verdict is the last line the run prints
  task automatic finish();
    int total;
    repeat (4) @(posedge clk_sys);
    total = errors + int'(u_reports.errors) + int'(u_packets.reset_violations);
    if (total == 0) begin
      $display("BENCH PASS");
    end else if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in run %s, first: %s", total, test, first_error);
    end else begin
      $display("BENCH FAIL: %0d stream protocol errors in run %s", total, test);
    end
    $finish;
  endtask

  // tests may move the limit while they run
  initial begin : watchdog
    #1;
    while ($realtime < watchdog_us * 1000.0) begin
      #1000;
    end
    fail($sformatf("watchdog: run %s did not end within %0.0f us", test, watchdog_us));
    finish();
  end

  // ------------------------------------------------------------------
  // resets
  // Both pins fall together, away from the clock edges, and rise together.
  task automatic reset_both(int sys_cycles_long);
    @(posedge clk_sys);
    #3.1;
    rst_dsp_n = 1'b0;
    rst_sys_n = 1'b0;
    repeat (sys_cycles_long) @(posedge clk_sys);
    #3.1;
    rst_dsp_n = 1'b1;
    rst_sys_n = 1'b1;
    u_reports.armed = 1'b1;
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  // Waits until the sample source has sent a number of samples.
  task automatic wait_samples(longint count);
    while (u_samples.sent < count) begin
      @(u_samples.sample_sent);
    end
  endtask

  // ------------------------------------------------------------------
  // packets
  task automatic send(logic [31:0] words [$]);
    foreach (words[i]) begin
      u_packets.push(words[i], i == words.size() - 1);
    end
  endtask

  task automatic wait_sent(real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((u_packets.queued() > 0 || pkt_in_valid) && $realtime < limit) begin
      @(posedge clk_sys);
    end
    if (u_packets.queued() > 0) begin
      fail($sformatf("pkt_in took no word for %0.1f us (%0d words left)", timeout_us, u_packets.queued()));
      u_packets.flush();
    end
  endtask

  task automatic write_words(logic [1:0] target, logic [15:0] address, logic [31:0] values [$]);
    logic [31:0] words [$];
    int done;
    done = 0;
    while (done < values.size()) begin
      int count;
      count = values.size() - done;
      if (count > 15) begin
        count = 15;
      end
      words.delete();
      words.push_back(header(OPCODE_WRITE, 4'(count), target, address + 16'(done)));
      for (int i = 0; i < count; i++) begin
        words.push_back(values[done + i]);
      end
      send(words);
      done += count;
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    write_words(TARGET_REGISTERS, address, values);
  endtask

  // Waits for a report of a kind; found stays false if none comes in time.
  task automatic wait_report(logic [3:0] kind, real timeout_us, output report_t report, output bit found);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    found = u_reports.take(kind, report);
    while (!found && $realtime < limit) begin
      @(posedge clk_sys);
      found = u_reports.take(kind, report);
    end
  endtask

  task automatic read_registers(logic [15:0] address, int count, output logic [31:0] values [$]);
    logic [31:0] words [$];
    logic [31:0] request;
    report_t report;
    bit found;
    values.delete();
    request = header(OPCODE_READ, 4'(count), TARGET_REGISTERS, address);
    words.push_back(request);
    send(words);
    wait_report(REPORT_READ, 60.0, report, found);
    if (!found) begin
      fail($sformatf("no read response to %h", request));
      for (int i = 0; i < count; i++) begin
        values.push_back(32'hxxxx_xxxx);
      end
      return;
    end
    check_equal(report.words[0], {REPORT_READ, request[27:0]}, "read response header");
    check(int'(report.length) == count + 1, $sformatf("read response to %h has %0d words", request, report.length));
    for (int i = 0; i < count; i++) begin
      values.push_back(report.words[i + 1]);
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [31:0] values [$];
    read_registers(address, 1, values);
    value = values[0];
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    check_equal(value, expected, $sformatf("%s (register %h)", what, address));
  endtask

  // ------------------------------------------------------------------
  // vector files of a case: parameters, configuration stream, samples and expected reports
  localparam int CONFIG_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8 * 2048;
  localparam int PARAM_SAMPLES = 0;
  localparam int PARAM_FRAME_LEN = 1;
  localparam int PARAM_CONFIG_WORDS = 2;
  localparam int PARAM_EXPECT_REPORTS = 3;
  localparam int PARAM_FIRST_PERIOD = 4;
  localparam int PARAM_LAST_PERIOD = 5;
  localparam int PARAM_READY_PERCENT = 6;
  localparam int PARAM_WATCHDOG_US = 7;
  localparam int PARAM_INTERVAL = 8;
  localparam int PARAM_LATE_WORDS = 9;
  localparam int PARAM_PILOT_COUNTS = 10;
  localparam int PARAM_LATE_PERIOD = 11;
  localparam int PARAM_SWITCH_CHANNELS = 12;
  localparam int PARAM_DETECTIONS = 14;
  localparam int PARAM_LATE_SAMPLE = 15;
  localparam int PARAM_NO_COASTS = 16;
  localparam int PARAM_RESET_SAMPLE = 18;
  localparam int PARAM_RESET_PERIOD = 19;
  localparam int PARAM_CHANNEL = 20;
  localparam int PARAM_WORDS = PARAM_CHANNEL + 3 * 16;

  logic [31:0] params [PARAM_WORDS];
  logic [32:0] config_stream [CONFIG_DEPTH];
  logic [31:0] expected [EXPECT_DEPTH];
  string case_name;

  // expected channel reports by channel and period, and whether each was seen
  int expected_at [int];
  bit expected_seen [int];
  longint reports_checked;
  longint reports_exact;
  longint reports_mismatched;

  // t, hand-over CONTROL and alternative CONTROL of a channel
  function automatic logic [31:0] channel_param(int channel, int which);
    return params[PARAM_CHANNEL + 3 * channel + which];
  endfunction

  function automatic int report_key(logic [31:0] header_word);
    return int'({header_word[23:20], header_word[15:0]});
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = "tests/cases/bench/";
    case_name = name;
    for (int i = 0; i < PARAM_WORDS; i++) begin
      params[i] = 32'd0;
    end
    $readmemh({folder, name, "_params.hex"}, params);
    $readmemh({folder, name, "_config.hex"}, config_stream, 0,
              int'(params[PARAM_CONFIG_WORDS] + params[PARAM_LATE_WORDS]) - 1);
    expected_at.delete();
    expected_seen.delete();
    reports_checked = 0;
    reports_exact = 0;
    reports_mismatched = 0;
    if (params[PARAM_EXPECT_REPORTS] > 0) begin
      $readmemh({folder, name, "_expect.hex"}, expected, 0, 8 * int'(params[PARAM_EXPECT_REPORTS]) - 1);
    end
    for (int i = 0; i < int'(params[PARAM_EXPECT_REPORTS]); i++) begin
      expected_at[report_key(expected[8 * i])] = i;
    end
    u_samples.load({folder, name, "_samples.hex"}, int'(params[PARAM_SAMPLES]));
    u_reports.ready_percent = int'(params[PARAM_READY_PERCENT]);
    watchdog_us = $realtime / 1000.0 + real'(params[PARAM_WATCHDOG_US]);
    note($sformatf("case %s: %0d samples, F = %0d, %0d configuration words, %0d expected reports", name,
                   params[PARAM_SAMPLES], params[PARAM_FRAME_LEN], params[PARAM_CONFIG_WORDS],
                   params[PARAM_EXPECT_REPORTS]));
  endtask

  // Sends a range of the configuration stream and waits until the port took it.
  task automatic send_config(int first, int count);
    for (int i = first; i < first + count; i++) begin
      u_packets.push(config_stream[i][31:0], config_stream[i][32]);
    end
    wait_sent(200.0 + 0.1 * count);
  endtask

  // Compares a channel report with the model's; returns false if the model has none for it.
  function automatic bit check_channel_report(report_t report);
    int key;
    int entry;
    logic [31:0] mask;
    key = report_key(report.words[0]);
    if (!expected_at.exists(key)) begin
      return 1'b0;
    end
    entry = expected_at[key];
    mask = expected[8 * entry + 6];
    reports_checked++;
    if (mask[5:0] == 6'h3F) begin
      reports_exact++;
    end
    if (expected_seen.exists(key)) begin
      fail($sformatf("channel %0d reported period %0d twice", report.words[0][23:20], report.words[0][15:0]));
    end
    expected_seen[key] = 1'b1;
    for (int w = 0; w < 6; w++) begin
      if (mask[w] && report.words[w] !== expected[8 * entry + w]) begin
        reports_mismatched++;
        fail($sformatf("channel %0d period %0d report word %0d is %h, the model gives %h",
                       report.words[0][23:20], report.words[0][15:0], w, report.words[w], expected[8 * entry + w]));
      end
    end
    return 1'b1;
  endfunction

  // Every expected report of a period in the checked range must have come.
  function automatic void check_expected_seen(int first_period, int last_period);
    int missing;
    missing = 0;
    for (int i = 0; i < int'(params[PARAM_EXPECT_REPORTS]); i++) begin
      int period;
      int key;
      key = report_key(expected[8 * i]);
      period = int'(expected[8 * i][15:0]);
      if (period >= first_period && period <= last_period && !expected_seen.exists(key)
          && !expected[8 * i + 7][0]) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("no report of channel %0d for period %0d", expected[8 * i][23:20], period));
        end
      end
    end
    if (missing > 5) begin
      fail($sformatf("%0d expected reports did not come", missing));
    end
  endfunction

  // ------------------------------------------------------------------
  // run selection
  initial begin : main
    #1;
    $display("NOTE run %s, clk_dsp %0.3f ns", test, dsp_period);
    case (test)
      "registers": u_test_registers.run();
      "resets": u_test_resets.run();
      "workload": u_test_workload.run();
      "acquisition": u_test_acquisition.run();
      "tracking": u_test_tracking.run();
      "loops": u_test_loops.run();
      "reads": u_test_reads.run();
      "queue": u_test_queue.run();
      "edges": u_test_edges.run();
      "timing": u_test_timing.run();
      "gap": u_test_gap.run();
      "races": u_test_races.run();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish();
  end

endmodule
