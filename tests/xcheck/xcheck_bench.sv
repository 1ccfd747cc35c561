// Four-state run from an unknown start: both resets at their minimum length, an idle block and
// one register packet. No control output may be unknown once the reset synchronizers release.
`timescale 1ns / 100fs

module xcheck_bench;

  localparam real DSP_HALF_PERIOD = 6.1035;
  localparam real SYS_HALF_PERIOD = 10.0;
  localparam real SYS_START = 7.31;
  localparam real RESET_START = 101.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real INPUT_DELAY = 2.0;
  localparam int IDLE_CYCLES = 400;
  localparam int RESPONSE_CYCLES = 200;
  localparam int TAIL_CYCLES = 200;
  localparam real WATCHDOG = 20000.0;

  // packets of the interface specification
  localparam logic [31:0] WRITE_CTRL = 32'h1100_0000;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h0000_0004;
  localparam logic [31:0] READ_ID = 32'h2100_0028;
  localparam logic [31:0] RESPONSE_ID = 32'h3100_0028;
  localparam logic [31:0] ID_VALUE = 32'h4D54_524B;

  logic clk_dsp;
  logic clk_sys;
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

  // clocks, running from time 0
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_sys = 1'b0;
    #(SYS_START);
    forever #(SYS_HALF_PERIOD) clk_sys = ~clk_sys;
  end

  // Idle inputs. Data pins are unknown while their valid is low, since nothing may depend
  // on them then.
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    smp_valid = 1'b0;
    smp_data = 'x;
    smp_mark = 'x;
    pkt_in_valid = 1'b0;
    pkt_in_data = 'x;
    pkt_in_last = 'x;
    pkt_out_ready = 1'b1;
  end

  // Both pins fall together for the minimum length. The edges nearest the release are 0.62 ns
  // (clk_dsp) and 3.69 ns (clk_sys) away, so no flop sees the pin change at its edge.
  // The design's own assertions wait for the reset, since they fail on the unknown state
  // before it.
  logic released;

  initial begin
    $assertoff;
    released = 1'b0;
    rst_dsp_n = 1'b1;
    rst_sys_n = 1'b1;
    #(RESET_START);
    rst_dsp_n = 1'b0;
    rst_sys_n = 1'b0;
    $asserton;
    #(RESET_LENGTH);
    rst_dsp_n = 1'b1;
    rst_sys_n = 1'b1;
    released = 1'b1;
  end

  // Each reset synchronizer releases at the second rising edge of its clock after the pins
  // rise. The outputs are checked at every rising edge of either clock after the later of
  // these two edges, as they stood just before that edge.
  int dsp_edges;
  int sys_edges;
  logic armed;

  initial begin
    dsp_edges = 0;
    sys_edges = 0;
  end

  always @(posedge clk_dsp) begin
    if (released) begin
      dsp_edges <= dsp_edges + 1;
    end
  end

  always @(posedge clk_sys) begin
    if (released) begin
      sys_edges <= sys_edges + 1;
    end
  end

  assign armed = (dsp_edges >= 2) && (sys_edges >= 2);

  int sys_checked;
  int sys_findings;
  int dsp_checked;
  int dsp_findings;

  xcheck_monitor #(.CLOCK("clk_sys")) u_monitor_sys (
    .clk(clk_sys),
    .released(released),
    .armed(armed),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_data(pkt_out_data),
    .pkt_out_last(pkt_out_last),
    .irq(irq),
    .checked(sys_checked),
    .findings(sys_findings)
  );

  xcheck_monitor #(.CLOCK("clk_dsp")) u_monitor_dsp (
    .clk(clk_dsp),
    .released(released),
    .armed(armed),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_data(pkt_out_data),
    .pkt_out_last(pkt_out_last),
    .irq(irq),
    .checked(dsp_checked),
    .findings(dsp_findings)
  );

  // Report words, taken at the edge after a mid-cycle look since pkt_out_ready stays high
  logic [32:0] response [$];
  int irq_cycles;

  initial begin
    irq_cycles = 0;
  end

  always @(negedge clk_sys) begin
    if (armed && pkt_out_valid !== 1'b0) begin
      response.push_back({pkt_out_last, pkt_out_data});
    end
    if (armed && irq === 1'b1) begin
      irq_cycles++;
    end
  end

  // One word on pkt_in, from INPUT_DELAY after a clk_sys edge until the edge that takes it.
  // Ready is looked at mid-cycle, where it is stable.
  task automatic send_word(input logic [31:0] word, input logic word_last);
    logic taken;

    pkt_in_valid = 1'b1;
    pkt_in_data = word;
    pkt_in_last = word_last;
    taken = 1'b0;
    while (taken !== 1'b1) begin
      @(negedge clk_sys);
      taken = pkt_in_ready;
      @(posedge clk_sys);
    end
    #(INPUT_DELAY);
    pkt_in_valid = 1'b0;
    pkt_in_data = 'x;
    pkt_in_last = 'x;
  endtask

  // a pkt_in_ready that never rises would hold the sequence forever
  initial begin
    #(WATCHDOG);
    $error("XCHECK FAIL: the packet was not taken within %0.0f ns", WATCHDOG);
    $finish;
  end

  // sequence
  string failure;
  string words;

  initial begin
    failure = "";
    wait (released === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk_dsp);

    // IRQ_EN, then a read of ID
    @(posedge clk_sys);
    #(INPUT_DELAY);
    send_word(WRITE_CTRL, 1'b0);
    send_word(CTRL_IRQ_EN, 1'b1);
    send_word(READ_ID, 1'b1);

    fork
      wait (response.size() >= 2);
      repeat (RESPONSE_CYCLES) @(posedge clk_sys);
    join_any
    disable fork;
    repeat (TAIL_CYCLES) @(posedge clk_dsp);

    // the read response, then the verdict
    if (response.size() == 2) begin
      words = $sformatf("%h %h%s", response[0][31:0], response[1][31:0], response[1][32] ? " last" : "");
    end else begin
      words = $sformatf("of %0d words", response.size());
    end

    if (sys_findings + dsp_findings > 0) begin
      failure = "a control output was unknown";
    end else if (response.size() != 2) begin
      failure = "the read of ID did not give two words";
    end else if (response[0] !== {1'b0, RESPONSE_ID} || response[1] !== {1'b1, ID_VALUE}) begin
      failure = $sformatf("the read of ID did not give %h %h last", RESPONSE_ID, ID_VALUE);
    end

    $display("XCHECK checked %0d clk_sys and %0d clk_dsp edges, %0d unknown values found",
             sys_checked, dsp_checked, sys_findings + dsp_findings);
    $display("XCHECK read response %s, irq high for %0d clk_sys cycles", words, irq_cycles);
    if (failure == "") begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %s", failure);
    end
    $finish;
  end

endmodule
