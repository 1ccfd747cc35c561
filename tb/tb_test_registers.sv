// Run registers: register map, packet errors, memory loads and the interrupt
module tb_test_registers;
  import tb_mouflon_pkg::*;

  int expected_errors;

  // reset value of every address, as the register map gives it
  function automatic logic [31:0] reset_value(logic [15:0] address);
    return (address == REG_ID) ? ID_VALUE : 32'd0;
  endfunction

  task automatic expect_errors(string what);
    tb_mouflon_trk.wait_sent(200.0);
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'(expected_errors), $sformatf("PACKET_ERRORS after %s", what));
  endtask

  task automatic send_raw(logic [31:0] words [$], int last_at);
    foreach (words[i]) begin
      tb_mouflon_trk.u_packets.push(words[i], i == last_at);
    end
  endtask

  task automatic check_map(string when);
    logic [31:0] values [$];
    for (int first = 0; first < 64; first += 15) begin
      tb_mouflon_trk.read_registers(16'(first), 15, values);
      for (int i = 0; i < 15; i++) begin
        tb_mouflon_trk.check_equal(values[i], reset_value(16'(first + i)),
                                   $sformatf("register %h %s", first + i, when));
      end
    end
  endtask

  task automatic run();
    logic [15:0] writable [$];
    logic [15:0] unused [$];
    logic [31:0] patterns [$];
    logic [31:0] values [$];
    logic [31:0] words [$];
    logic [31:0] value;
    logic [31:0] frame_value;
    report_t report;
    bit found;
    int ready_low;

    tb_mouflon_trk.watchdog_us = 600.0;
    tb_mouflon_trk.u_reports.ready_percent = 60;
    tb_mouflon_trk.u_packets.gap_percent = 25;
    expected_errors = 0;
    writable = '{REG_CTRL, REG_FRAME, REG_SLOT_VALID, REG_SLOT_MAP_LO, REG_SLOT_MAP_HI, REG_ACQ_SHIFT,
                 REG_ACQ_RATE_START, REG_ACQ_RATE_STEP, REG_ACQ_RATE_COUNT, REG_ACQ_THRESHOLD,
                 REG_TRACK_GAINS, REG_TRACK_AIDING, REG_TRACK_LOCK, REG_TRACK_PULLIN};
    unused = '{16'h05, 16'h06, 16'h07, 16'h0D, 16'h0E, 16'h0F, 16'h14, 16'h1F, 16'h29, 16'h2F,
               16'h3F, 16'h40, 16'h100, 16'h8001, 16'hFFF0};
    patterns = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h5A3C_A5C3, 32'h0000_0000};

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);

    // reset values
    check_map("after reset");

    // every read-write register, several patterns, read back in one burst
    foreach (patterns[p]) begin
      foreach (writable[i]) begin
        value = patterns[p] ^ {writable[i], writable[i]};
        if (writable[i] == REG_CTRL) begin
          value = value & ~CTRL_RUN;
        end
        tb_mouflon_trk.write_register(writable[i], value);
      end
      foreach (writable[i]) begin
        value = patterns[p] ^ {writable[i], writable[i]};
        if (writable[i] == REG_CTRL) begin
          value = value & ~CTRL_RUN;
        end
        tb_mouflon_trk.expect_register(writable[i], value & writable_bits(writable[i]),
                                       $sformatf("read-write register after writing %h", value));
      end
    end

    // a write packet of five registers and a read of the same five
    words = '{header(OPCODE_WRITE, 4'd5, TARGET_REGISTERS, REG_ACQ_SHIFT),
              32'h0001_2380, 32'h1234_5678, 32'h8765_4321, 32'hFFFF_FFE5, 32'h0001_8000};
    tb_mouflon_trk.send(words);
    tb_mouflon_trk.read_registers(REG_ACQ_SHIFT, 5, values);
    tb_mouflon_trk.check_equal(values[0], 32'h0001_2380, "ACQ_SHIFT from a five-word packet");
    tb_mouflon_trk.check_equal(values[1], 32'h1234_5678, "ACQ_RATE_START from a five-word packet");
    tb_mouflon_trk.check_equal(values[2], 32'h8765_4321, "ACQ_RATE_STEP from a five-word packet");
    tb_mouflon_trk.check_equal(values[3], 32'h0000_0025, "ACQ_RATE_COUNT from a five-word packet");
    tb_mouflon_trk.check_equal(values[4], 32'h0000_8000, "ACQ_THRESHOLD from a five-word packet");

    // read-only and unused addresses ignore writes
    for (int address = REG_STATUS; address <= REG_ID; address++) begin
      tb_mouflon_trk.write_register(16'(address), 32'hFFFF_FFFF);
    end
    foreach (unused[i]) begin
      tb_mouflon_trk.write_register(unused[i], 32'hFFFF_FFFF);
    end
    for (int address = REG_STATUS; address <= REG_ID; address++) begin
      tb_mouflon_trk.expect_register(16'(address), reset_value(16'(address)), "read-only register after a write");
    end
    foreach (unused[i]) begin
      tb_mouflon_trk.expect_register(unused[i], 32'd0, "unused address after a write");
    end

    // packet errors: each is dropped whole, counted, and leaves FRAME alone
    frame_value = 32'h0011_0005;
    tb_mouflon_trk.write_register(REG_FRAME, frame_value);
    tb_mouflon_trk.write_register(REG_SLOT_VALID, 32'd0);
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == OPCODE_WRITE || opcode == OPCODE_READ || !(opcode inside {0, 3, 7, 15})) begin
        continue;
      end
      tb_mouflon_trk.send('{header(4'(opcode), 4'd1, TARGET_REGISTERS, REG_FRAME), 32'h0022_0007});
      expected_errors++;
      expect_errors($sformatf("opcode %0d", opcode));
    end
    for (int target = 1; target < 4; target++) begin
      tb_mouflon_trk.send('{header(OPCODE_READ, 4'd1, 2'(target), 16'd0)});
      expected_errors++;
      expect_errors($sformatf("a read of target %0d", target));
    end
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd0, TARGET_REGISTERS, REG_FRAME)});
    expected_errors++;
    expect_errors("a read of count 0");
    tb_mouflon_trk.send('{header(OPCODE_WRITE, 4'd0, TARGET_REGISTERS, REG_FRAME)});
    expected_errors++;
    expect_errors("a write of count 0");
    tb_mouflon_trk.send('{header(OPCODE_WRITE, 4'd0, TARGET_REGISTERS, REG_FRAME), 32'h0022_0007});
    expected_errors++;
    expect_errors("a write of count 0 with a word");
    send_raw('{header(OPCODE_WRITE, 4'd3, TARGET_REGISTERS, REG_FRAME), 32'h0022_0007, 32'h0000_FFFF}, 2);
    expected_errors++;
    expect_errors("a write with an early last");
    send_raw('{header(OPCODE_WRITE, 4'd1, TARGET_REGISTERS, REG_FRAME)}, 0);
    expected_errors++;
    expect_errors("a write with last on its header");
    send_raw('{header(OPCODE_WRITE, 4'd2, TARGET_REGISTERS, REG_FRAME), 32'h0022_0007, 32'h0000_FFFF,
               32'h0000_0001}, 3);
    expected_errors++;
    expect_errors("a write with a late last");
    send_raw('{header(OPCODE_READ, 4'd1, TARGET_REGISTERS, REG_FRAME), 32'h0000_0000}, 1);
    expected_errors++;
    expect_errors("a read with a data word");
    send_raw('{header(OPCODE_WRITE, 4'd2, TARGET_REPLICA, 16'd0), 32'h1111_1111, 32'h2222_2222,
               32'h3333_3333}, 3);
    expected_errors++;
    expect_errors("a replica write with a late last");
    // 20 words, each of which would be a good register write header, count as one error
    words.delete();
    words.push_back(header(OPCODE_WRITE, 4'd15, TARGET_REGISTERS, REG_FRAME));
    for (int i = 0; i < 19; i++) begin
      words.push_back(header(OPCODE_WRITE, 4'd1, TARGET_REGISTERS, REG_SLOT_VALID));
    end
    send_raw(words, 19);
    expected_errors++;
    expect_errors("a write of 20 words");
    // one-word packets, each a bad opcode or a write that ends on its header, carry the count past 2,047
    tb_mouflon_trk.u_packets.gap_percent = 0;
    for (int i = 0; i < 2040; i++) begin
      tb_mouflon_trk.u_packets.push(header((i % 2 == 0) ? 4'd0 : OPCODE_WRITE, 4'd1, TARGET_REGISTERS, REG_FRAME), 1'b1);
    end
    expected_errors += 2040;
    expect_errors("2,040 one-word packets");
    tb_mouflon_trk.u_packets.gap_percent = 25;
    tb_mouflon_trk.expect_register(REG_FRAME, frame_value, "FRAME after the dropped packets");
    tb_mouflon_trk.expect_register(REG_SLOT_VALID, 32'd0, "SLOT_VALID after the dropped packets");
    tb_mouflon_trk.check(!tb_mouflon_trk.u_reports.take(REPORT_READ, report), "a dropped read was answered");
    tb_mouflon_trk.check(tb_mouflon_trk.u_reports.count() == 0, "a report came out of a run with RUN clear");

    // memory writes as fast as the stream allows; nothing may be lost or counted as an error
    tb_mouflon_trk.u_packets.gap_percent = 0;
    ready_low = 0;
    fork
      begin
        for (int i = 0; i < 512; i++) begin
          values.push_back({16'(i * 37), 16'(-i * 11)});
        end
        tb_mouflon_trk.write_words(TARGET_REPLICA, 16'd0, values);
        values.delete();
        for (int i = 0; i < 1024; i++) begin
          values.push_back(32'(((i * 7) % 8 == 0) ? 1 : 0));
        end
        tb_mouflon_trk.write_words(TARGET_PILOT_MAP, 16'd0, values);
        values.delete();
        // free host words of every channel, CONTROL left inactive
        for (int channel = 0; channel < 16; channel++) begin
          values.delete();
          values.push_back(32'd0);
          tb_mouflon_trk.write_words(TARGET_CHAN_STATE, 16'(16 * channel), values);
          values.delete();
          for (int w = 11; w < 16; w++) begin
            values.push_back(32'(channel * 256 + w));
          end
          tb_mouflon_trk.write_words(TARGET_CHAN_STATE, 16'(16 * channel + 11), values);
        end
        tb_mouflon_trk.write_register(REG_SLOT_VALID, 32'h0000_BEEF);
        tb_mouflon_trk.wait_sent(400.0);
      end
      begin
        while (tb_mouflon_trk.u_packets.queued() > 0 || tb_mouflon_trk.pkt_in_valid) begin
          @(posedge tb_mouflon_trk.clk_sys);
          if (tb_mouflon_trk.pkt_in_valid && !tb_mouflon_trk.pkt_in_ready) begin
            ready_low++;
          end
        end
      end
    join
    tb_mouflon_trk.note($sformatf("pkt_in_ready was low in %0d cycles of the memory load", ready_low));
    tb_mouflon_trk.expect_register(REG_SLOT_VALID, 32'h0000_BEEF, "SLOT_VALID written after the memory load");
    tb_mouflon_trk.expect_register(REG_PACKET_ERRORS, 32'(expected_errors), "PACKET_ERRORS after the memory load");

    // the interrupt follows a waiting report while IRQ_EN is set
    tb_mouflon_trk.u_reports.ready_percent = 0;
    tb_mouflon_trk.write_register(REG_CTRL, 32'd0);
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd1, TARGET_REGISTERS, REG_ID)});
    tb_mouflon_trk.wait_sys(60);
    tb_mouflon_trk.check(tb_mouflon_trk.pkt_out_valid, "a read response waits on pkt_out");
    tb_mouflon_trk.check(!tb_mouflon_trk.irq, "irq is high with IRQ_EN clear");
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.wait_report(REPORT_READ, 20.0, report, found);
    tb_mouflon_trk.check(found, "the waiting read response came out");
    tb_mouflon_trk.write_register(REG_CTRL, CTRL_IRQ_EN);
    tb_mouflon_trk.wait_sent(20.0);
    tb_mouflon_trk.wait_sys(40);
    tb_mouflon_trk.u_reports.ready_percent = 0;
    tb_mouflon_trk.check(!tb_mouflon_trk.irq, "irq is high with no report waiting");
    tb_mouflon_trk.send('{header(OPCODE_READ, 4'd1, TARGET_REGISTERS, REG_CTRL)});
    tb_mouflon_trk.wait_sys(60);
    tb_mouflon_trk.check(tb_mouflon_trk.pkt_out_valid && tb_mouflon_trk.irq, "irq is low while a report waits with IRQ_EN set");
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.wait_report(REPORT_READ, 20.0, report, found);
    tb_mouflon_trk.check(found && report.words[1] == CTRL_IRQ_EN, "read of CTRL with IRQ_EN set");
    tb_mouflon_trk.wait_sys(10);
    tb_mouflon_trk.check(!tb_mouflon_trk.irq, "irq stays high after the report was taken");

    // a stalled host: the port holds two responses and drops the next two after 256 cycles each
    tb_mouflon_trk.u_reports.ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      tb_mouflon_trk.send('{header(OPCODE_READ, 4'(3 + i), TARGET_REGISTERS, REG_ID)});
    end
    tb_mouflon_trk.wait_sent(20.0);
    tb_mouflon_trk.wait_dsp(2000);
    tb_mouflon_trk.u_reports.ready_percent = 100;
    tb_mouflon_trk.wait_report(REPORT_READ, 20.0, report, found);
    tb_mouflon_trk.check(found && report.words[0][27:24] == 4'd3, "the first response held for a stalled host");
    tb_mouflon_trk.wait_report(REPORT_READ, 20.0, report, found);
    tb_mouflon_trk.check(found && report.words[0][27:24] == 4'd4, "the second response held for a stalled host");
    tb_mouflon_trk.expect_register(REG_REPORT_DROPS, 32'd2, "REPORT_DROPS after a stalled host");
    tb_mouflon_trk.check(tb_mouflon_trk.u_reports.count() == 0, "more than two responses survived a stalled host");

    // a clean map after both resets again
    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.u_reports.ready_percent = 60;
    check_map("after a second reset");
  endtask

endmodule
