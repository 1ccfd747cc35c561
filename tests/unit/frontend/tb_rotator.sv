// Rotator unit testbench: stage-0 outputs and readout ramp against the reference model
`timescale 1ns / 1ps

module tb_rotator;
  import trk_pkg::*;

  localparam real PERIOD = 12.207;
  localparam int HEADER_WORDS = 8;
  localparam int CASE_WORDS = HEADER_WORDS + 4 * FFT_POINTS;
  localparam int MAX_CASES = 16;
  localparam int RAMP_LATENCY = 6;
  localparam int RELEASE_LATENCY = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic engine_active = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // clock gate as at the top level, enabled by engine_active or busy
  logic busy;
  logic gate_open = 1'b0;
  logic gated_clk;

  always @(clk or engine_active or busy) begin
    if (!clk) begin
      gate_open <= engine_active | busy;
    end
  end

  assign gated_clk = clk & gate_open;

  // ------------------------------------------------------------------
  // unit and symbol buffers
  logic ramp_busy;
  logic job_start = 1'b0;
  logic [1:0] job_kind = '0;
  logic [1:0] job_slot = '0;
  logic [31:0] job_phase = '0;
  logic [31:0] job_freq = '0;
  logic [31:0] job_rate = '0;
  logic [15:0] job_tau = '0;
  logic s0_req = 1'b0;
  logic [6:0] s0_index = '0;
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic slot_release_valid;
  logic [1:0] slot_release_slot;
  logic sb0_en;
  logic [8:0] sb0_addr;
  logic [31:0] sb0_data;
  logic sb1_en;
  logic [8:0] sb1_addr;
  logic [31:0] sb1_data;
  logic ro_valid = 1'b0;
  logic [1:0] ro_kind = '0;
  logic [6:0] ro_k = '0;
  logic [31:0] ro_lo = '0;
  logic [31:0] ro_hi = '0;
  logic bin_valid;
  logic [6:0] bin_k;
  logic [31:0] bin_lo;
  logic [31:0] bin_hi;

  logic write_en = 1'b0;
  logic [8:0] write_addr = '0;
  logic [31:0] write_lower = '0;
  logic [31:0] write_upper = '0;
  logic [31:0] unused_lower;
  logic [31:0] unused_upper;

  trk_rotator dut (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .busy(busy),
    .ramp_busy(ramp_busy),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_slot(job_slot),
    .job_phase(job_phase),
    .job_freq(job_freq),
    .job_rate(job_rate),
    .job_tau(job_tau),
    .s0_req(s0_req),
    .s0_index(s0_index),
    .s0_a(s0_a),
    .s0_b(s0_b),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot(slot_release_slot),
    .sb0_en(sb0_en),
    .sb0_addr(sb0_addr),
    .sb0_data(sb0_data),
    .sb1_en(sb1_en),
    .sb1_addr(sb1_addr),
    .sb1_data(sb1_data),
    .ro_valid(ro_valid),
    .ro_kind(ro_kind),
    .ro_k(ro_k),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .bin_valid(bin_valid),
    .bin_k(bin_k),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_sb0 (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(write_en),
    .p0_we(1'b1),
    .p0_mask(4'hf),
    .p0_addr(write_addr),
    .p0_wdata(write_lower),
    .p0_rdata(unused_lower),
    .p1_en(sb0_en),
    .p1_addr(sb0_addr),
    .p1_rdata(sb0_data)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_sb1 (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(write_en),
    .p0_we(1'b1),
    .p0_mask(4'hf),
    .p0_addr(write_addr),
    .p0_wdata(write_upper),
    .p0_rdata(unused_upper),
    .p1_en(sb1_en),
    .p1_addr(sb1_addr),
    .p1_rdata(sb1_data)
  );

  // ------------------------------------------------------------------
  // expected outputs by cycle, checked between edges
  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [6:0] k;
  } expected_t;

  expected_t expected_s0 [int];
  expected_t expected_bin [int];
  int expected_release [int];
  int reads_allowed = 0;
  int read_slot = 0;
  int s0_checked = 0;
  int bins_checked = 0;
  int releases_seen = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (expected_s0.exists(cycle)) begin
        if (s0_a !== expected_s0[cycle].a || s0_b !== expected_s0[cycle].b) begin
          $error("cycle %0d: stage 0 index %0d gave %08x %08x, expected %08x %08x", cycle,
                 expected_s0[cycle].k, s0_a, s0_b, expected_s0[cycle].a, expected_s0[cycle].b);
          errors++;
        end
        s0_checked++;
      end

      if (bin_valid !== expected_bin.exists(cycle)) begin
        $error("cycle %0d: bin_valid %b unexpected", cycle, bin_valid);
        errors++;
      end else if (bin_valid) begin
        if (bin_k !== expected_bin[cycle].k || bin_lo !== expected_bin[cycle].a || bin_hi !== expected_bin[cycle].b) begin
          $error("cycle %0d: bin %0d gave %08x %08x, expected bin %0d %08x %08x", cycle, bin_k, bin_lo, bin_hi,
                 expected_bin[cycle].k, expected_bin[cycle].a, expected_bin[cycle].b);
          errors++;
        end
        bins_checked++;
      end

      if (slot_release_valid !== expected_release.exists(cycle)) begin
        $error("cycle %0d: slot_release_valid %b unexpected", cycle, slot_release_valid);
        errors++;
      end else if (slot_release_valid) begin
        if (int'(slot_release_slot) != expected_release[cycle]) begin
          $error("cycle %0d: released slot %0d, expected %0d", cycle, slot_release_slot, expected_release[cycle]);
          errors++;
        end
        releases_seen++;
      end

      if (sb0_en !== sb1_en || sb0_addr !== sb1_addr) begin
        $error("cycle %0d: lanes read apart", cycle);
        errors++;
      end
      if (sb0_en && (reads_allowed == 0 || int'(sb0_addr[8:7]) != read_slot)) begin
        $error("cycle %0d: buffer read of word %0d outside the rotator's job", cycle, sb0_addr);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------
  // stimulus
  logic [31:0] cases [1 + MAX_CASES * CASE_WORDS];
  int case_count;

  function automatic logic [31:0] case_word(int index, int offset);
    return cases[1 + index * CASE_WORDS + offset];
  endfunction

  function automatic logic [6:0] bitrev7(logic [6:0] value);
    logic [6:0] reversed;
    for (int b = 0; b < 7; b++) begin
      reversed[b] = value[6 - b];
    end
    return reversed;
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic load_window(int index);
    int slot;
    slot = int'(case_word(index, 1));
    for (int n = 0; n < FFT_POINTS / 2; n++) begin
      write_en = 1'b1;
      write_addr = 9'(128 * slot + n);
      write_lower = case_word(index, HEADER_WORDS + n);
      write_upper = case_word(index, HEADER_WORDS + n + 128);
      next_cycle();
    end
    write_en = 1'b0;
    next_cycle();
  endtask

  // a hypothesis job's requests and timing word belong to the correlator and must leave the rotator alone
  task automatic hypothesis_job();
    job_start = 1'b1;
    job_kind = JOB_HYPOTHESIS;
    job_slot = 2'd3;
    job_tau = 16'h5a5a;
    next_cycle();
    job_start = 1'b0;
    for (int n = 0; n < FFT_POINTS / 2; n++) begin
      s0_req = 1'b1;
      s0_index = 7'(n);
      next_cycle();
    end
    s0_req = 1'b0;
  endtask

  task automatic readout(int index, logic [1:0] kind);
    logic channel;
    channel = kind == JOB_CHANNEL;
    for (int w = 0; w < FFT_POINTS / 2; w++) begin
      logic [6:0] k;
      k = bitrev7(7'(w));
      ro_valid = 1'b1;
      ro_kind = kind;
      ro_k = k;
      ro_lo = case_word(index, HEADER_WORDS + 512 + int'(k));
      ro_hi = case_word(index, HEADER_WORDS + 512 + int'(k) + 128);
      if (channel) begin
        expected_bin[cycle + RAMP_LATENCY] = '{a: case_word(index, HEADER_WORDS + 768 + int'(k)),
                                               b: case_word(index, HEADER_WORDS + 768 + int'(k) + 128), k: k};
      end
      next_cycle();
    end
    ro_valid = 1'b0;
  endtask

  task automatic rotator_job(int index, int gap);
    int slot;
    int last_request;
    slot = int'(case_word(index, 1));
    reads_allowed = 1;
    read_slot = slot;

    engine_active = 1'b1;
    job_start = 1'b1;
    job_kind = case_word(index, 0);
    job_slot = 2'(slot);
    job_phase = case_word(index, 2);
    job_freq = case_word(index, 3);
    job_rate = case_word(index, 4);
    job_tau = case_word(index, 5);
    if (gap > 0) begin
      next_cycle();
      job_start = 1'b0;
      job_phase = 32'hdead_beef;
      job_freq = 32'hdead_beef;
      job_rate = 32'hdead_beef;
      job_tau = 16'hbeef;
      repeat (gap - 1) next_cycle();
    end

    // requests, once a cycle, the first possibly in the job_start cycle
    for (int n = 0; n < FFT_POINTS / 2; n++) begin
      s0_req = 1'b1;
      s0_index = 7'(n);
      expected_s0[cycle + SRC_LATENCY] = '{a: case_word(index, HEADER_WORDS + 256 + n),
                                           b: case_word(index, HEADER_WORDS + 256 + n + 128), k: 7'(n)};
      last_request = cycle;
      next_cycle();
      job_start = 1'b0;
    end
    s0_req = 1'b0;
    expected_release[last_request + RELEASE_LATENCY] = slot;

    // the engine's enable drops early so that only busy carries the pipeline
    engine_active = 1'b0;
    repeat (SRC_LATENCY + 4) next_cycle();
    reads_allowed = 0;
    if (busy) begin
      $error("busy still high after stage 0");
      errors++;
    end
  endtask

  initial begin
    string case_file;
    int gap;

    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases=FILE");
    end
    $readmemh(case_file, cases);
    case_count = int'(cases[0]);

    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();

    for (int index = 0; index < case_count; index++) begin
      logic [1:0] kind;
      kind = case_word(index, 0);
      gap = index % 4;
      load_window(index);
      if (index % 3 == 1) begin
        engine_active = 1'b1;
        hypothesis_job();
        engine_active = 1'b0;
        repeat (20) next_cycle();
      end
      rotator_job(index, gap);

      // the next job's stage 0 overlaps the readout, as the engine runs them
      engine_active = 1'b1;
      fork
        readout(index, kind);
        if (index % 2 == 0) begin
          hypothesis_job();
        end
      join
      engine_active = 1'b0;
      if (kind == JOB_CHANNEL) begin
        engine_active = 1'b1;
        readout(index, JOB_HYPOTHESIS);
        engine_active = 1'b0;
      end
      repeat (RAMP_LATENCY + 4) next_cycle();
      if (busy || ramp_busy) begin
        $error("busy or ramp_busy still high after the readout");
        errors++;
      end
    end

    if (s0_checked != case_count * 128 || releases_seen != case_count) begin
      $error("checked %0d stage-0 outputs and %0d releases for %0d cases", s0_checked, releases_seen, case_count);
      errors++;
    end
    $display("rotator: %0d cases, %0d stage-0 outputs, %0d bins, %0d releases checked", case_count, s0_checked,
             bins_checked, releases_seen);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
