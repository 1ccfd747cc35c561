// Run reads: read responses word for word, in request order and among channel reports
module tb_test_reads;
  import tb_mouflon_pkg::*;

  // value that each address must read, 0 where absent
  logic [31:0] image [int];
  // status registers that move while RUN is set
  bit moving [int];

  logic [31:0] requests [$];
  int responses;
  bit collecting;
  int last_period;
  int channel_reports;
  int shared_reports;
  int detections;

  function automatic logic [31:0] image_value(logic [15:0] address);
    if (image.exists(int'(address))) begin
      return image[int'(address)];
    end
    return 32'd0;
  endfunction

  // written word of each address: distinct over the map, and FRAME inside its ranges
  function automatic logic [31:0] pattern(logic [15:0] address);
    if (address == REG_FRAME) begin
      return 32'h011D_00C7;
    end
    return (32'h9E37_79B9 * (32'(address) + 32'd1)) ^ (32'(address) * 32'h0101_0101);
  endfunction

  // Queues a read on pkt_in without waiting for its response.
  function automatic void request(logic [15:0] address, int count);
    logic [31:0] word;
    word = header(OPCODE_READ, 4'(count), TARGET_REGISTERS, address);
    tb_mouflon_trk.u_packets.push(word, 1'b1);
    requests.push_back(word);
  endfunction

  // A response must answer the oldest request still open.
  function automatic void check_response(report_t report);
    logic [31:0] word;
    int count;
    if (requests.size() == 0) begin
      tb_mouflon_trk.fail($sformatf("read response %h with no request open", report.words[0]));
      return;
    end
    word = requests.pop_front();
    count = int'(word[27:24]);
    responses++;
    if (report.words[0] !== {REPORT_READ, word[27:0]}) begin
      tb_mouflon_trk.fail($sformatf("read response header is %h, the oldest open request is %h",
                                    report.words[0], word));
      return;
    end
    tb_mouflon_trk.check(int'(report.length) == count + 1,
                         $sformatf("read response to %h has %0d words, not %0d", word, report.length, count + 1));
    for (int i = 0; i < count; i++) begin
      logic [15:0] address;
      address = word[15:0] + 16'(i);
      tb_mouflon_trk.check_equal(report.words[i + 1], image_value(address),
                                 $sformatf("word %0d of the response to %h (register %h)", i + 1, word, address));
    end
  endfunction

  // Takes responses in arrival order until every request is answered.
  task automatic take_responses(real timeout_us);
    report_t report;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (requests.size() > 0 && $realtime < limit) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_READ, report)) begin
        check_response(report);
      end
    end
    if (requests.size() > 0) begin
      tb_mouflon_trk.fail($sformatf("%0d reads not answered within %0.0f us, the oldest %h", requests.size(),
                                    timeout_us, requests[0]));
      requests.delete();
    end
  endtask

  // channel reports against the model, in the order of their periods
  function automatic void check_channel(report_t report);
    int channel;
    int period;
    channel = int'(report.words[0][23:20]);
    period = int'(report.words[0][15:0]);
    channel_reports++;
    if (requests.size() > 0) begin
      shared_reports++;
    end
    if (!tb_mouflon_trk.check_channel_report(report)) begin
      tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d, which the model does not update",
                                    channel, period));
    end
    if (period <= last_period) begin
      tb_mouflon_trk.fail($sformatf("channel %0d report of period %0d came after the report of period %0d",
                                    channel, period, last_period));
    end
    last_period = period;
  endfunction

  task automatic collect();
    report_t report;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        check_channel(report);
      end
      while (tb_mouflon_trk.u_reports.take(REPORT_READ, report)) begin
        check_response(report);
      end
      while (tb_mouflon_trk.u_reports.take(REPORT_DETECTION, report)) begin
        detections++;
      end
    end
  endtask

  // true if no word of the read lands on a moving register
  function automatic bit fixed_window(logic [15:0] address, int count);
    for (int i = 0; i < count; i++) begin
      if (moving.exists(int'(address + 16'(i)))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every count at each start, one read at a time
  task automatic sweep(logic [15:0] starts [$]);
    for (int count = 1; count <= 15; count++) begin
      foreach (starts[s]) begin
        request(starts[s], count);
        take_responses(40.0);
      end
    end
  endtask

  // every count once, all queued before the first response
  task automatic burst(logic [15:0] starts [$], int ready_percent);
    int order [15];
    tb_mouflon_trk.u_reports.ready_percent = ready_percent;
    for (int i = 0; i < 15; i++) begin
      order[i] = i + 1;
    end
    order.shuffle();
    foreach (order[i]) begin
      request(starts[i % starts.size()], order[i]);
    end
    take_responses(200.0);
  endtask

  // Reads of fixed registers at random points of the workload case, while the host applies back-pressure.
  task automatic reads_among_reports(int periods);
    logic [15:0] starts [$];
    int config_words;
    int position;
    int reads;
    bit issuing;

    tb_mouflon_trk.load_case("workload_f5");
    config_words = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]);
    tb_mouflon_trk.watchdog_us = $realtime / 1000.0 + 200.0 + 30.0 * real'(periods);

    // register image from the configuration stream
    image.delete();
    position = 0;
    while (position < config_words) begin
      logic [31:0] word;
      word = tb_mouflon_trk.config_stream[position][31:0];
      if (word[31:28] == OPCODE_WRITE && word[23:22] == TARGET_REGISTERS) begin
        for (int w = 0; w < int'(word[27:24]); w++) begin
          logic [15:0] address;
          address = word[15:0] + 16'(w);
          image[int'(address)] = tb_mouflon_trk.config_stream[position + 1 + w][31:0] & writable_bits(address);
        end
      end
      position += 1 + ((word[31:28] == OPCODE_WRITE) ? int'(word[27:24]) : 0);
    end
    image[int'(REG_ID)] = ID_VALUE;
    for (int address = REG_STATUS; address <= REG_DETECTIONS; address++) begin
      moving[address] = 1'b1;
    end

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.u_packets.gap_percent = 10;
    tb_mouflon_trk.send_config(0, config_words);

    // configuration read back before the samples start
    tb_mouflon_trk.u_reports.ready_percent = 100;
    request(REG_CTRL, 15);
    request(16'h000F, 15);
    request(REG_REPORT_DROPS, 15);
    take_responses(40.0);

    starts = '{16'h0000, 16'hFFF8, 16'h0003, 16'h0008, 16'h000C, 16'h0011, 16'h0025, 16'h0027};
    tb_mouflon_trk.u_reports.ready_percent = 50;
    last_period = -1;
    channel_reports = 0;
    shared_reports = 0;
    detections = 0;
    reads = 0;
    collecting = 1'b1;
    issuing = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        while (issuing) begin
          int burst_length;
          tb_mouflon_trk.wait_sys($urandom_range(200, 20));
          burst_length = $urandom_range(4, 1);
          for (int b = 0; b < burst_length && issuing; b++) begin
            logic [15:0] address;
            int count;
            count = reads % 15 + 1;
            do begin
              address = starts[$urandom_range(starts.size() - 1)];
            end while (!fixed_window(address, count));
            request(address, count);
            reads++;
          end
        end
      end
      begin
        tb_mouflon_trk.wait_samples(longint'(288 * periods));
        issuing = 1'b0;
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        for (int wait_cycles = 0; requests.size() > 0 && wait_cycles < 2000; wait_cycles++) begin
          tb_mouflon_trk.wait_sys(1);
        end
        collecting = 1'b0;
      end
    join
    take_responses(1.0);

    tb_mouflon_trk.check_expected_seen(int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]), periods - 3);
    tb_mouflon_trk.check(channel_reports >= periods - 4,
                         $sformatf("%0d channel reports in %0d periods", channel_reports, periods));
    tb_mouflon_trk.check(responses == reads + 3, $sformatf("%0d of %0d reads answered", responses, reads + 3));
    tb_mouflon_trk.check(shared_reports > 0, "no channel report came while a read was open");
    tb_mouflon_trk.note($sformatf("%0d reads answered among %0d channel reports, %0d of them while reads were open",
                                  responses, channel_reports, shared_reports));
    tb_mouflon_trk.note($sformatf("%0d detection reports", detections));
  endtask

  task automatic run();
    logic [31:0] values [$];
    report_t report;

    tb_mouflon_trk.watchdog_us = 400.0;
    tb_mouflon_trk.u_packets.gap_percent = 0;
    responses = 0;
    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);

    // read-write registers, CTRL last with RUN clear
    values.delete();
    for (int address = REG_FRAME; address <= REG_TRACK_PULLIN; address++) begin
      values.push_back(pattern(16'(address)));
    end
    tb_mouflon_trk.write_words(TARGET_REGISTERS, REG_FRAME, values);
    tb_mouflon_trk.write_register(REG_CTRL, CTRL_ACQ_EN | CTRL_IRQ_EN);
    image.delete();
    moving.delete();
    for (int address = REG_FRAME; address <= REG_TRACK_PULLIN; address++) begin
      image[address] = pattern(16'(address)) & writable_bits(16'(address));
    end
    image[int'(REG_CTRL)] = CTRL_ACQ_EN | CTRL_IRQ_EN;
    image[int'(REG_ID)] = ID_VALUE;

    // every count, one at a time
    tb_mouflon_trk.u_reports.ready_percent = 100;
    sweep('{16'h0000, 16'hFFFD, 16'h0008, 16'h001A, 16'h0022});

    // back to back under back-pressure
    burst('{16'h0003, 16'hFFF9, 16'h000C, 16'h0010, 16'h001E}, 35);
    burst('{16'h0001, 16'h0019, 16'hFFFE, 16'h0009, 16'h0012}, 65);
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.check(tb_mouflon_trk.u_reports.count() == 0, "a report other than a read response came out");
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS after the reads");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, "PACKET_ERRORS after the reads");
    tb_mouflon_trk.note($sformatf("%0d read responses checked word for word with RUN clear", responses));

    // reads among channel reports
    responses = 0;
    reads_among_reports(18);
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd0, "REPORT_DROPS after the tracking case");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'd0, "PACKET_ERRORS after the tracking case");
    tb_mouflon_trk.check(!tb_mouflon_trk.u_reports.take(REPORT_READ, report), "a read response came twice");
  endtask

endmodule
