// Capture unit testbench: time base, window positions and contents, slots, overlaps, drops and marks
`timescale 1ns / 1ps

module tb_capture;
  import trk_pkg::*;

  localparam real PERIOD = 12.207;
  localparam int FRAME_START_DELAY = 2;

  typedef enum int {
    PENDING,
    OPEN,
    CLOSED,
    DONE,
    CHECKED,
    DROPPED,
    CUT
  } record_state_t;

  typedef struct {
    bit sync;
    int chan;
    longint period;
    longint first;
    int slot;
    record_state_t state;
    int closed_cycle;
  } record_t;

  typedef enum int {
    OFFSET_FIXED,
    OFFSET_ALTERNATE,
    OFFSET_DRIFT_UP,
    OFFSET_DRIFT_DOWN,
    OFFSET_RANDOM
  } offset_mode_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // unit, clock gate and symbol buffers
  logic busy;
  logic cfg_run = 1'b0;
  logic [7:0] cfg_frame_len = 8'd5;
  logic [8:0] cfg_sync_offset = 9'd40;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_mark = 1'b0;
  logic tb_locked;
  logic tb_period_tick;
  logic [31:0] tb_period;
  logic [7:0] tb_symbol;
  logic win_req_valid = 1'b0;
  logic win_req_ready;
  logic [3:0] win_req_chan = '0;
  logic [8:0] win_req_offset = '0;
  logic win_done_valid;
  logic win_done_sync;
  logic [1:0] win_done_slot;
  logic [3:0] win_done_chan;
  logic [31:0] win_done_period;
  logic slot_release_valid = 1'b0;
  logic [1:0] slot_release_slot = '0;
  logic [15:0] stat_window_drops;
  logic sb0_en;
  logic [8:0] sb0_addr;
  logic [31:0] sb0_data;
  logic sb1_en;
  logic [8:0] sb1_addr;
  logic [31:0] sb1_data;
  logic read_en = 1'b0;
  logic [8:0] read_addr = '0;
  logic [31:0] read_lower;
  logic [31:0] read_upper;
  logic [31:0] unused_lower;
  logic [31:0] unused_upper;

  logic gate_open = 1'b0;
  logic gated_clk;

  always @(clk or cfg_run or busy) begin
    if (!clk) begin
      gate_open <= cfg_run | busy;
    end
  end

  assign gated_clk = clk & gate_open;

  trk_capture dut (
    .clk(gated_clk),
    .rst_n(rst_n),
    .busy(busy),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_mark(smp_mark),
    .cfg_run(cfg_run),
    .cfg_frame_len(cfg_frame_len),
    .cfg_sync_offset(cfg_sync_offset),
    .tb_locked(tb_locked),
    .tb_period_tick(tb_period_tick),
    .tb_period(tb_period),
    .tb_symbol(tb_symbol),
    .win_req_valid(win_req_valid),
    .win_req_ready(win_req_ready),
    .win_req_chan(win_req_chan),
    .win_req_offset(win_req_offset),
    .win_done_valid(win_done_valid),
    .win_done_sync(win_done_sync),
    .win_done_slot(win_done_slot),
    .win_done_chan(win_done_chan),
    .win_done_period(win_done_period),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot(slot_release_slot),
    .stat_window_drops(stat_window_drops),
    .sb0_en(sb0_en),
    .sb0_addr(sb0_addr),
    .sb0_data(sb0_data),
    .sb1_en(sb1_en),
    .sb1_addr(sb1_addr),
    .sb1_data(sb1_data)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_sb0 (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(sb0_en),
    .p0_we(1'b1),
    .p0_mask(4'hf),
    .p0_addr(sb0_addr),
    .p0_wdata(sb0_data),
    .p0_rdata(unused_lower),
    .p1_en(read_en),
    .p1_addr(read_addr),
    .p1_rdata(read_lower)
  );

  trk_sram #(.WORDS(512), .WIDTH(32)) u_sb1 (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(sb1_en),
    .p0_we(1'b1),
    .p0_mask(4'hf),
    .p0_addr(sb1_addr),
    .p0_wdata(sb1_data),
    .p0_rdata(unused_upper),
    .p1_en(read_en),
    .p1_addr(read_addr),
    .p1_rdata(read_upper)
  );

  // every sample carries a word that identifies it
  function automatic logic [31:0] sample_word(longint number);
    return 32'(number) * 32'h9e37_79b1;
  endfunction

  // ------------------------------------------------------------------
  // reference time base and windows
  bit ref_locked = 0;
  longint ref_count = 0;
  longint lock_sample = 0;
  longint sample_number = 0;
  record_t records [$];
  bit slot_held [WINDOW_SLOTS];
  bit slot_writing [WINDOW_SLOTS];
  int expected_drops = 0;
  int total_drops = 0;
  int windows_checked = 0;
  int sync_windows_checked = 0;
  int windows_cut = 0;
  int restarts = 0;
  int most_open = 0;
  longint largest_overlap = 0;
  int crossings = 0;
  longint last_channel_first = -1000;
  int last_channel_offset = -1;

  // expected time base outputs by cycle
  typedef struct {
    longint period;
    int symbol;
  } tick_t;

  tick_t expected_tick [int];

  function automatic longint frame_samples();
    return longint'(SYMBOL_SAMPLES) * longint'(cfg_frame_len);
  endfunction

  function automatic bit frame_start_next();
    return ref_locked && ((ref_count + 1) % frame_samples() == 0);
  endfunction

  function automatic bit period_start_next();
    return ref_locked && ((ref_count + 1) % SYMBOL_SAMPLES == 0);
  endfunction

  function automatic int lowest_free_slot();
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      if (!slot_held[s] && !slot_writing[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  // open or drop a window at its first sample
  function automatic void open_window(int index);
    int slot;
    slot = lowest_free_slot();
    if (slot < 0) begin
      records[index].state = DROPPED;
      expected_drops++;
      total_drops++;
    end else begin
      records[index].state = OPEN;
      records[index].slot = slot;
      slot_writing[slot] = 1;
    end
  endfunction

  function automatic void cut_windows();
    last_channel_first = -1000;
    last_channel_offset = -1;
    foreach (records[i]) begin
      if (records[i].state == PENDING || records[i].state == OPEN) begin
        if (records[i].state == OPEN) begin
          slot_writing[records[i].slot] = 0;
        end
        records[i].state = CUT;
        windows_cut++;
      end
    end
  endfunction

  // a counted sample, as the unit must see it
  function automatic void reference_sample(longint number, bit mark, int now);
    longint period;
    int position;
    int symbol;
    int open_count;

    if (ref_locked) begin
      ref_count++;
    end
    if (mark && !(ref_locked && ref_count % frame_samples() == 0)) begin
      cut_windows();
      ref_locked = 1;
      ref_count = 0;
      lock_sample = number;
      restarts++;
    end
    if (!ref_locked) begin
      return;
    end

    period = ref_count / SYMBOL_SAMPLES;
    position = int'(ref_count % SYMBOL_SAMPLES);
    symbol = int'(period % longint'(cfg_frame_len));
    if (position == 0) begin
      expected_tick[now + FRAME_START_DELAY] = '{period: period, symbol: symbol};
    end

    // channel windows take slots before the sync window
    foreach (records[i]) begin
      if (records[i].state == PENDING && records[i].first == number) begin
        open_window(i);
      end else if (records[i].state == PENDING && records[i].first < number) begin
        $error("window of channel %0d period %0d missed its first sample", records[i].chan, records[i].period);
        errors++;
        records[i].state = CUT;
      end
    end
    if (symbol == 0 && position == int'(cfg_sync_offset)) begin
      records.push_back('{sync: 1, chan: 0, period: period, first: number, slot: -1, state: PENDING,
                          closed_cycle: 0});
      open_window(records.size() - 1);
    end

    open_count = 0;
    foreach (records[i]) begin
      if (records[i].state == OPEN) begin
        open_count++;
        if (records[i].first + FFT_POINTS - 1 == number) begin
          records[i].state = CLOSED;
          records[i].closed_cycle = now;
          slot_writing[records[i].slot] = 0;
          slot_held[records[i].slot] = 1;
        end
      end
    end
    if (open_count > most_open) begin
      most_open = open_count;
    end
  endfunction

  // ------------------------------------------------------------------
  // stimulus state, set by the scenario and carried out by the main loop
  bit marks_on = 1;
  bit misplace_mark = 0;
  bit misplace_period_mark = 0;
  bit lock_mark = 0;
  bit random_gaps = 0;
  bit requests_on = 1;
  offset_mode_t offset_mode = OFFSET_FIXED;
  int fixed_offset = 100;
  int release_delay = 300;
  bit want_run_low = 0;
  bit want_run_low_marked = 0;
  bit want_run_high = 0;
  bit want_reset = 0;
  int reset_epoch = 0;

  typedef struct {
    int slot;
    int due;
    int epoch;
  } release_t;

  release_t releases [$];

  function automatic int offset_for(longint period);
    int offset;
    case (offset_mode)
      OFFSET_ALTERNATE: offset = (period % 2 == 0) ? SYMBOL_SAMPLES - 1 : 0;
      OFFSET_DRIFT_UP: offset = (last_channel_offset + 9) % SYMBOL_SAMPLES;
      OFFSET_DRIFT_DOWN: offset = (last_channel_offset + SYMBOL_SAMPLES - 7) % SYMBOL_SAMPLES;
      OFFSET_RANDOM: offset = $urandom_range(SYMBOL_SAMPLES - 1);
      default: offset = fixed_offset;
    endcase
    return offset;
  endfunction

  // sampled between edges
  bit handshake = 0;
  longint handshake_period = 0;

  int next_emit = 40;
  int last_emit = 0;
  int request_raised = 0;
  longint request_period = 0;

  initial begin
    forever begin
      @(posedge clk);
      #1;

      // request taken at this edge
      if (handshake) begin
        longint period;
        period = handshake_period + 1;
        if (handshake_period != request_period) begin
          $error("request raised in period %0d taken in period %0d", request_period, handshake_period);
          errors++;
        end
        if (cycle - request_raised > 8) begin
          $error("request waited %0d cycles", cycle - request_raised);
          errors++;
        end
        records.push_back('{sync: 0, chan: int'(win_req_chan), period: period,
                            first: lock_sample + SYMBOL_SAMPLES * period + longint'(win_req_offset) + PREFIX_SAMPLES,
                            slot: -1, state: PENDING, closed_cycle: 0});
        if (records[records.size() - 1].first - last_channel_first < FFT_POINTS) begin
          if (FFT_POINTS - (records[records.size() - 1].first - last_channel_first) > largest_overlap) begin
            largest_overlap = FFT_POINTS - (records[records.size() - 1].first - last_channel_first);
          end
        end
        if (last_channel_offset >= 0 && int'(win_req_offset) < last_channel_offset - SYMBOL_SAMPLES / 2) begin
          crossings++;
        end
        if (last_channel_offset >= 0 && int'(win_req_offset) > last_channel_offset + SYMBOL_SAMPLES / 2) begin
          crossings++;
        end
        last_channel_first = records[records.size() - 1].first;
        last_channel_offset = int'(win_req_offset);
        win_req_valid = 1'b0;
      end

      // a new request at each period's first sample, for the next period
      if (tb_period_tick && requests_on && !win_req_valid && rst_n) begin
        win_req_valid = 1'b1;
        win_req_chan = 4'(tb_period + 1);
        win_req_offset = 9'(offset_for(longint'(tb_period) + 1));
        request_raised = cycle;
        request_period = longint'(tb_period);
      end

      // releases and mode changes only where they cannot meet a sample's handling
      slot_release_valid = 1'b0;
      if (cycle == last_emit + 6) begin
        if (want_reset && !win_req_valid) begin
          rst_n = 1'b0;
          want_reset = 0;
          reset_epoch++;
          releases.delete();
          cut_windows();
          foreach (records[i]) begin
            if (records[i].state == CLOSED || records[i].state == DONE) begin
              records[i].state = CUT;
            end
          end
          for (int s = 0; s < WINDOW_SLOTS; s++) begin
            slot_held[s] = 0;
            slot_writing[s] = 0;
          end
          ref_locked = 0;
          expected_drops = 0;
        end else if (want_run_low && !win_req_valid) begin
          cfg_run = 1'b0;
          want_run_low = 0;
          cut_windows();
          ref_locked = 0;
        end else if (want_run_high) begin
          cfg_run = 1'b1;
          want_run_high = 0;
        end else if (releases.size() > 0 && releases[0].due <= cycle) begin
          if (releases[0].epoch == reset_epoch) begin
            slot_release_valid = 1'b1;
            slot_release_slot = 2'(releases[0].slot);
            slot_held[releases[0].slot] = 0;
          end
          void'(releases.pop_front());
        end
      end

      // RUN dropped in a marked sample's own cycle, which the unit must not keep
      if (cycle == next_emit && want_run_low_marked && !win_req_valid) begin
        cfg_run = 1'b0;
        want_run_low_marked = 0;
        cut_windows();
        ref_locked = 0;
        lock_mark = 1;
      end

      // samples, with junk and stray marks between them
      if (cycle == next_emit) begin
        bit mark;
        if (!ref_locked) begin
          mark = lock_mark;
          lock_mark = 0;
        end else if (misplace_mark && !frame_start_next()) begin
          mark = 1;
          misplace_mark = 0;
        end else if (misplace_period_mark && period_start_next() && !frame_start_next()) begin
          mark = 1;
          misplace_period_mark = 0;
        end else begin
          mark = marks_on && frame_start_next();
        end
        smp_valid = 1'b1;
        smp_data = sample_word(sample_number);
        smp_mark = mark;
        if (cfg_run && rst_n) begin
          reference_sample(sample_number, mark, cycle);
        end
        sample_number++;
        last_emit = cycle;
        next_emit = cycle + (random_gaps ? 8 + $urandom_range(3) : 8);
      end else begin
        smp_valid = 1'b0;
        smp_data = $urandom;
        smp_mark = $urandom_range(1) == 1;
      end

      // windows whose last sample went by must have been reported
      foreach (records[i]) begin
        if (records[i].state == CLOSED && cycle - records[i].closed_cycle > 8) begin
          $error("no win_done for window of channel %0d period %0d sync %0d", records[i].chan, records[i].period,
                 records[i].sync);
          errors++;
          records[i].state = CUT;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // checks between edges
  typedef struct {
    int index;
    int epoch;
  } read_t;

  read_t reads [$];

  always @(negedge clk) begin
    handshake = win_req_valid && win_req_ready;
    handshake_period = longint'(tb_period);

    if (!rst_n && win_req_ready) begin
      $error("cycle %0d: request ready in reset", cycle);
      errors++;
    end

    if (rst_n) begin
      if (tb_period_tick !== expected_tick.exists(cycle)) begin
        $error("cycle %0d: tb_period_tick %b unexpected", cycle, tb_period_tick);
        errors++;
      end else if (tb_period_tick) begin
        if (longint'(tb_period) != expected_tick[cycle].period || int'(tb_symbol) != expected_tick[cycle].symbol
            || !tb_locked) begin
          $error("cycle %0d: period %0d symbol %0d locked %b, expected period %0d symbol %0d", cycle, tb_period,
                 tb_symbol, tb_locked, expected_tick[cycle].period, expected_tick[cycle].symbol);
          errors++;
        end
      end

      if (sb0_en && sb1_en) begin
        $error("cycle %0d: both buffers written", cycle);
        errors++;
      end

      if (win_done_valid) begin
        int found;
        found = -1;
        foreach (records[i]) begin
          if (records[i].state == CLOSED && records[i].sync == win_done_sync
              && (records[i].sync || records[i].chan == int'(win_done_chan))
              && records[i].period == longint'(win_done_period)) begin
            found = i;
          end
        end
        if (found < 0) begin
          $error("cycle %0d: win_done for no finished window: sync %b channel %0d period %0d", cycle, win_done_sync,
                 win_done_chan, win_done_period);
          errors++;
        end else begin
          if (int'(win_done_slot) != records[found].slot) begin
            $error("cycle %0d: window in slot %0d, expected slot %0d", cycle, win_done_slot, records[found].slot);
            errors++;
          end
          if (cycle - records[found].closed_cycle > 6) begin
            $error("cycle %0d: win_done %0d cycles after the last sample", cycle, cycle - records[found].closed_cycle);
            errors++;
          end
          records[found].state = DONE;
          reads.push_back('{index: found, epoch: reset_epoch});
        end
      end
    end
  end

  // slot reader, as the rotator reads, then a release after the set delay
  initial begin
    logic [31:0] lower [128];
    logic [31:0] upper [128];
    forever begin
      @(posedge clk);
      #1;
      if (reads.size() > 0) begin
        read_t job;
        int slot;
        int bad;
        job = reads.pop_front();
        slot = records[job.index].slot;
        for (int n = 0; n < 128 + SRAM_READ_LATENCY; n++) begin
          read_en = n < 128;
          read_addr = 9'(128 * slot + (n % 128));
          if (n >= SRAM_READ_LATENCY) begin
            lower[n - SRAM_READ_LATENCY] = read_lower;
            upper[n - SRAM_READ_LATENCY] = read_upper;
          end
          @(posedge clk);
          #1;
        end
        read_en = 1'b0;
        if (job.epoch == reset_epoch) begin
          bad = 0;
          for (int n = 0; n < 128; n++) begin
            if (lower[n] !== sample_word(records[job.index].first + n)) begin
              bad++;
            end
            if (upper[n] !== sample_word(records[job.index].first + n + 128)) begin
              bad++;
            end
          end
          if (bad > 0) begin
            $error("window of channel %0d period %0d sync %0d in slot %0d: %0d wrong samples",
                   records[job.index].chan, records[job.index].period, records[job.index].sync, slot, bad);
            errors++;
          end
          records[job.index].state = CHECKED;
          windows_checked++;
          if (records[job.index].sync) begin
            sync_windows_checked++;
          end
          releases.push_back('{slot: slot, due: cycle + release_delay, epoch: reset_epoch});
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // scenario
  // scenario steps end where no sample is being handled
  task automatic wait_periods(int count);
    repeat (count * SYMBOL_SAMPLES * 8) @(posedge clk);
    do begin
      @(posedge clk);
      #2;
    end while (cycle != last_emit + 6);
  endtask

  task automatic wait_requests_idle();
    requests_on = 0;
    wait_periods(2);
  endtask

  task automatic check_drops(string step);
    if (int'(stat_window_drops) != expected_drops) begin
      $error("%s: %0d drops counted, expected %0d", step, stat_window_drops, expected_drops);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int open_windows;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cfg_run = 1'b1;

    // lock on a mark and run with a fixed timing
    wait_periods(1);
    lock_mark = 1;
    wait_periods(12);
    check_drops("fixed");

    // windows overlapping by 255 samples, with the sync window open too
    offset_mode = OFFSET_ALTERNATE;
    release_delay = 40;
    wait_periods(12);

    // timing drifting up through the symbol boundary, then down
    offset_mode = OFFSET_DRIFT_UP;
    wait_periods(40);
    offset_mode = OFFSET_DRIFT_DOWN;
    wait_periods(45);
    check_drops("drift");

    // random timing and sample spacing
    offset_mode = OFFSET_RANDOM;
    random_gaps = 1;
    wait_periods(20);

    // slots kept by a slow reader, so windows are dropped
    release_delay = 6 * SYMBOL_SAMPLES * 8;
    wait_periods(14);
    release_delay = 300;
    wait_periods(10);
    check_drops("slow reader");
    if (expected_drops == 0) begin
      $error("the slow reader dropped no window");
      errors++;
    end

    // frames without marks run on, then a mark off the frame start restarts
    marks_on = 0;
    wait_periods(12);
    marks_on = 1;
    wait_periods(6);
    misplace_mark = 1;
    wait_periods(12);
    misplace_period_mark = 1;
    wait_periods(12);

    // sync windows at the end of the period, at its start, and either side of spilling into the next
    cfg_sync_offset = 9'd287;
    wait_periods(12);
    cfg_sync_offset = 9'd0;
    wait_periods(12);
    cfg_sync_offset = 9'd32;
    wait_periods(12);
    cfg_sync_offset = 9'd33;
    wait_periods(12);
    check_drops("sync offsets");

    // RUN low in a marked sample's cycle while slots are still held, then a new frame length
    release_delay = 8 * SYMBOL_SAMPLES * 8;
    wait_requests_idle();
    want_run_low_marked = 1;
    wait_periods(3);
    if (tb_locked) begin
      $error("still locked with RUN low");
      errors++;
    end
    wait_periods(6);
    release_delay = 300;
    cfg_frame_len = 8'd8;
    cfg_sync_offset = 9'd150;
    want_run_high = 1;
    requests_on = 1;
    wait_periods(2);
    lock_mark = 1;
    wait_periods(20);

    // reset in mid-traffic, then a new lock
    wait_requests_idle();
    requests_on = 1;
    wait_periods(1);
    want_reset = 1;
    wait_periods(1);
    if (stat_window_drops != 0 || tb_locked) begin
      $error("reset left drops %0d locked %b", stat_window_drops, tb_locked);
      errors++;
    end
    rst_n = 1'b1;
    wait_periods(1);
    lock_mark = 1;
    offset_mode = OFFSET_RANDOM;
    wait_periods(16);
    check_drops("after reset");

    // with every slot free, a marked sample in the cycle RUN drops must not lock the unit when RUN returns
    wait_requests_idle();
    wait_periods(2);
    want_run_low_marked = 1;
    wait_periods(2);
    want_run_high = 1;
    wait_periods(2);
    if (tb_locked) begin
      $error("locked on a sample taken while RUN was low");
      errors++;
    end

    // wind down, then the clock must stop
    want_run_low = 1;
    wait_periods(1);
    if (busy) begin
      $error("busy with RUN low and no slot held");
      errors++;
    end

    open_windows = 0;
    foreach (records[i]) begin
      if (records[i].state != CHECKED && records[i].state != DROPPED && records[i].state != CUT) begin
        open_windows++;
      end
    end
    if (open_windows != 0) begin
      $error("%0d windows never finished", open_windows);
      errors++;
    end
    if (most_open < 3 || largest_overlap != FFT_POINTS - 1 || crossings < 2 || restarts < 5) begin
      $error("coverage short: %0d open at once, overlap %0d, %0d crossings, %0d locks", most_open, largest_overlap,
             crossings, restarts);
      errors++;
    end

    $display("capture: %0d windows checked (%0d sync), %0d dropped for slots, %0d cut, %0d locks", windows_checked,
             sync_windows_checked, total_drops, windows_cut, restarts);
    $display("capture: up to %0d windows open at once, largest overlap %0d samples, %0d boundary crossings",
             most_open, largest_overlap, crossings);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
