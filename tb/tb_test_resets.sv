// Run resets: each reset and both, swept across the crossings from a random start state
module tb_test_resets;
  import tb_mouflon_pkg::*;

  localparam int KIND_DSP = 0;
  localparam int KIND_SYS = 1;
  localparam int KIND_BOTH = 2;
  localparam real MINIMUM_NS = 40.0;
  localparam real STEP_NS = 3.7;
  localparam int POSITIONS = 110;

  // registers 0x01 to 0x04 as the packet under test writes them
  logic [31:0] now_values [4];
  logic [31:0] new_values [4];
  int ready_late;
  int reports_cut;
  int packets_landed;

  function automatic logic [31:0] fit(int index, logic [31:0] value);
    return value & writable_bits(16'(1 + index));
  endfunction

  // the four registers must hold all old, all new, or (after a clk_dsp reset) all zero values
  function automatic bit whole(logic [31:0] seen [4], bit zero_allowed, output bit is_new);
    bit old_match;
    bit new_match;
    bit zero_match;
    old_match = 1'b1;
    new_match = 1'b1;
    zero_match = 1'b1;
    for (int r = 0; r < 4; r++) begin
      old_match &= (seen[r] == now_values[r]);
      new_match &= (seen[r] == new_values[r]);
      zero_match &= (seen[r] == 32'd0);
    end
    is_new = new_match;
    return old_match || new_match || (zero_allowed && zero_match);
  endfunction

  task automatic apply_reset(int kind, real hold_ns, bit dsp_first);
    if (kind == KIND_SYS || kind == KIND_BOTH) begin
      // the fabric is reset with the clk_sys domain
      tb_mouflon_trk.u_packets.flush();
    end
    if (kind != KIND_SYS) begin
      tb_mouflon_trk.rst_dsp_n = 1'b0;
    end
    if (kind != KIND_DSP) begin
      tb_mouflon_trk.rst_sys_n = 1'b0;
    end
    #(hold_ns);
    if (kind == KIND_BOTH) begin
      // released in either order
      if (dsp_first) begin
        tb_mouflon_trk.rst_dsp_n = 1'b1;
        #(7.3);
        tb_mouflon_trk.rst_sys_n = 1'b1;
      end else begin
        tb_mouflon_trk.rst_sys_n = 1'b1;
        #(7.3);
        tb_mouflon_trk.rst_dsp_n = 1'b1;
      end
    end else begin
      tb_mouflon_trk.rst_dsp_n = 1'b1;
      tb_mouflon_trk.rst_sys_n = 1'b1;
    end
  endtask

  // pkt_in_ready stays low through the reset and is back within 110 ns of the release
  task automatic wait_ready(string what);
    real released;
    released = $realtime;
    while (!tb_mouflon_trk.pkt_in_ready && $realtime < released + 400.0) begin
      @(posedge tb_mouflon_trk.clk_sys);
    end
    if ($realtime > released + 110.0 + 20.0) begin
      ready_late++;
      tb_mouflon_trk.fail($sformatf("pkt_in_ready rose %0.1f ns after %s", $realtime - released, what));
    end
  endtask

  task automatic check_response(report_t report, bit zero_allowed, string what);
    logic [31:0] seen [4];
    bit is_new;
    int first;
    first = int'(report.words[0][15:0]);
    for (int r = 0; r < 4; r++) begin
      seen[r] = report.words[1 + r + 1 - first];
    end
    if (!whole(seen, zero_allowed, is_new)) begin
      tb_mouflon_trk.fail($sformatf("%s: registers 1 to 4 read %h %h %h %h, a packet landed in part", what,
                                    seen[0], seen[1], seen[2], seen[3]));
    end
  endtask

  // One reset of a kind at an offset from the first word of a four-register write, while one read
  // response waits on pkt_out and a second one crosses the output FIFO.
  task automatic one_reset(int kind, int position);
    logic [31:0] words [$];
    logic [31:0] values [$];
    report_t report;
    bit found;
    bit is_new;
    logic [31:0] seen [4];
    string what;
    what = $sformatf("%s reset at %0.1f ns", kind == KIND_DSP ? "clk_dsp" : (kind == KIND_SYS ? "clk_sys" : "both"),
                     STEP_NS * position);
    for (int r = 0; r < 4; r++) begin
      new_values[r] = fit(r, {8'(position), 8'(kind), 8'(r), 8'hA5 ^ 8'(position)});
    end

    // a read response waits on pkt_out
    tb_mouflon_trk.u_reports.ready_percent = 0;
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd15, TARGET_REGISTERS, 16'h0000)});
    while (!tb_mouflon_trk.pkt_out_valid) begin
      @(posedge tb_mouflon_trk.clk_sys);
    end

    // the write under test and a second read behind it
    words = '{header(OPCODE_WRITE, 4'd4, TARGET_REGISTERS, 16'h0001), new_values[0], new_values[1], new_values[2],
              new_values[3]};
    tb_mouflon_trk.send(words);
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd14, TARGET_REGISTERS, 16'h0001)});
    // the odd offset keeps the reset edge off every clock edge
    @(posedge tb_mouflon_trk.clk_sys);
    #(1.013 + STEP_NS * position);
    apply_reset(kind, MINIMUM_NS, position % 2 == 0);

    // a read in the first cycle the port takes one
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd4, TARGET_REGISTERS, 16'h0001)});
    wait_ready(what);
    tb_mouflon_trk.u_reports.ready_percent = 70;

    // what came out: the waiting response finishes through a clk_dsp reset alone
    tb_mouflon_trk.wait_report(REPORT_READ, 20.0, report, found);
    if (kind == KIND_DSP) begin
      tb_mouflon_trk.check(found && report.words[0] == header(REPORT_READ, 4'd15, TARGET_REGISTERS, 16'h0000),
                           $sformatf("%s: the read response on pkt_out was not finished", what));
    end else begin
      tb_mouflon_trk.check(!(found && report.words[0] == header(REPORT_READ, 4'd15, TARGET_REGISTERS, 16'h0000)),
                           $sformatf("%s: the read response on pkt_out was not cut", what));
      reports_cut++;
    end
    while (found && report.words[0] != header(REPORT_READ, 4'd4, TARGET_REGISTERS, 16'h0001)) begin
      if (report.words[0] == header(REPORT_READ, 4'd14, TARGET_REGISTERS, 16'h0001)) begin
        check_response(report, 1'b0, {what, ", response behind the write"});
      end else if (report.words[0] == header(REPORT_READ, 4'd15, TARGET_REGISTERS, 16'h0000)) begin
        for (int r = 0; r < 4; r++) begin
          tb_mouflon_trk.check_equal(report.words[2 + r], now_values[r], {what, ", response on pkt_out"});
        end
      end else begin
        tb_mouflon_trk.fail($sformatf("%s: unexpected report %h", what, report.words[0]));
      end
      tb_mouflon_trk.wait_report(REPORT_READ, 20.0, report, found);
    end
    if (!found) begin
      tb_mouflon_trk.fail($sformatf("%s: no answer to the read sent as the reset ended", what));
      return;
    end
    for (int r = 0; r < 4; r++) begin
      seen[r] = report.words[1 + r];
    end
    if (!whole(seen, kind != KIND_SYS, is_new)) begin
      tb_mouflon_trk.fail($sformatf("%s: registers 1 to 4 read %h %h %h %h, the write landed in part", what,
                                    seen[0], seen[1], seen[2], seen[3]));
    end
    if (is_new) begin
      packets_landed++;
    end
    for (int r = 0; r < 4; r++) begin
      now_values[r] = seen[r];
    end

    // no stale word was taken for a packet
    tb_mouflon_trk.read_registers(REG_PACKET_ERRORS, 1, values);
    tb_mouflon_trk.check_equal(values[0], 32'd0, {what, ", PACKET_ERRORS"});
    tb_mouflon_trk.u_reports.discard(REPORT_READ);
  endtask

  // clk_dsp reset of a running block: the time base locks again at the next mark after RUN
  task automatic running_reset();
    logic [31:0] values [$];
    longint sent_then;
    longint locked_at;

    tb_mouflon_trk.load_case("workload_f5");
    tb_mouflon_trk.write_register(REG_FRAME, 32'h0028_0005);
    tb_mouflon_trk.write_register(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN, "CTRL before the samples");
    tb_mouflon_trk.u_samples.start();
    tb_mouflon_trk.wait_samples(2 * 1440 + 500);
    tb_mouflon_trk.read_registers(REG_STATUS, 2, values);
    tb_mouflon_trk.check_equal(values[0], 32'd1, "STATUS while running");
    tb_mouflon_trk.check(values[1] >= 11 && values[1] <= 12, $sformatf("PERIOD is %0d after 11.7 periods", values[1]));

    // the interrupt follows a waiting report, and falls as the reset clears IRQ_EN
    tb_mouflon_trk.u_reports.ready_percent = 0;
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd1, TARGET_REGISTERS, REG_ID)});
    while (!tb_mouflon_trk.pkt_out_valid) begin
      @(posedge tb_mouflon_trk.clk_sys);
    end
    tb_mouflon_trk.wait_sys(4);
    tb_mouflon_trk.check(tb_mouflon_trk.irq, "irq is low while a report waits with IRQ_EN set");
    apply_reset(KIND_DSP, MINIMUM_NS, 1'b1);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.check(!tb_mouflon_trk.irq, "irq is high after a clk_dsp reset cleared IRQ_EN");
    tb_mouflon_trk.check(tb_mouflon_trk.pkt_out_valid, "the report on pkt_out was dropped by a clk_dsp reset");
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.u_reports.discard(REPORT_READ);

    // unlocked and idle until the host writes RUN again, then locked at the next mark
    tb_mouflon_trk.read_registers(REG_STATUS, 2, values);
    tb_mouflon_trk.check_equal(values[0], 32'd0, "STATUS after a clk_dsp reset");
    tb_mouflon_trk.check_equal(values[1], 32'd0, "PERIOD after a clk_dsp reset");
    tb_mouflon_trk.write_register(REG_FRAME, 32'h0028_0005);
    tb_mouflon_trk.write_register(REG_CTRL, CTRL_RUN);
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN, "CTRL after the reset");
    sent_then = tb_mouflon_trk.u_samples.sent;
    locked_at = ((sent_then / 1440) + 1) * 1440;
    tb_mouflon_trk.wait_samples(locked_at + 3 * 288 + 100);
    tb_mouflon_trk.read_registers(REG_STATUS, 2, values);
    tb_mouflon_trk.check_equal(values[0], 32'd1, "STATUS after RUN and a mark");
    tb_mouflon_trk.check_equal(values[1], 32'd3, "PERIOD three periods after the first mark");

    // a mark off the frame restarts the time base
    tb_mouflon_trk.u_samples.extra_mark_at = locked_at + 1440 + 700;
    tb_mouflon_trk.wait_samples(locked_at + 1440 + 700 + 2 * 288 + 100);
    tb_mouflon_trk.read_registers(REG_STATUS, 2, values);
    tb_mouflon_trk.check_equal(values[0], 32'd1, "STATUS after a mark off the frame");
    tb_mouflon_trk.check_equal(values[1], 32'd2, "PERIOD two periods after a mark off the frame");
    tb_mouflon_trk.u_samples.stop();
    tb_mouflon_trk.write_register(REG_CTRL, 32'd0);
    tb_mouflon_trk.wait_sent(20.0);
  endtask

  task automatic run();
    tb_mouflon_trk.watchdog_us = 3000.0;
    ready_late = 0;
    reports_cut = 0;
    packets_landed = 0;
    tb_mouflon_trk.u_packets.gap_percent = 0;

    // the block starts from whatever state it has
    tb_mouflon_trk.note($sformatf("in the first reset: pkt_out_data %h, pkt_in_ready %b",
                                  tb_mouflon_trk.pkt_out_data, tb_mouflon_trk.pkt_in_ready));
    tb_mouflon_trk.reset_both(2);
    wait_ready("the first reset");
    for (int r = 0; r < 4; r++) begin
      now_values[r] = 32'd0;
    end

    for (int kind = KIND_DSP; kind <= KIND_BOTH; kind++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        one_reset(kind, position);
      end
    end
    tb_mouflon_trk.note($sformatf("%0d resets: %0d writes landed whole, %0d reports on pkt_out cut by a clk_sys reset",
                                  3 * POSITIONS, packets_landed, reports_cut));
    tb_mouflon_trk.check(packets_landed > 0 && packets_landed < 3 * POSITIONS,
                         "the sweep never or always let the write land");

    running_reset();
  endtask

endmodule
