// Symbol capture. Samples are registered at the pins and counted against the
// time mark into symbol periods and frames. Channel windows, asked for one
// period ahead, and each frame's sync window take one of four buffer slots at
// their first sample and then receive every sample they cover, so windows may
// overlap. After the time base has counted a sample, the three channel window
// handlers and the sync window handler act on it in turn, one a cycle.
module trk_capture
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic busy,

  input  logic smp_valid,
  input  logic [31:0] smp_data,
  input  logic smp_mark,

  input  logic cfg_run,
  input  logic [7:0] cfg_frame_len,
  input  logic [8:0] cfg_sync_offset,

  output logic tb_locked,
  output logic tb_period_tick,
  output logic [31:0] tb_period,
  output logic [7:0] tb_symbol,

  input  logic win_req_valid,
  output logic win_req_ready,
  input  logic [3:0] win_req_chan,
  input  logic [8:0] win_req_offset,

  output logic win_done_valid,
  output logic win_done_sync,
  output logic [1:0] win_done_slot,
  output logic [3:0] win_done_chan,
  output logic [31:0] win_done_period,

  input  logic slot_release_valid,
  input  logic [1:0] slot_release_slot,

  output logic [15:0] stat_window_drops,

  output logic sb0_en,
  output logic [8:0] sb0_addr,
  output logic [31:0] sb0_data,
  output logic sb1_en,
  output logic [8:0] sb1_addr,
  output logic [31:0] sb1_data
);

  localparam int CHANNEL_WINDOWS = 3;
  localparam int HANDLERS = CHANNEL_WINDOWS + 1;
  localparam int SYNC_HANDLER = CHANNEL_WINDOWS;
  localparam logic [8:0] LAST_POSITION = 9'(SYMBOL_SAMPLES - 1);

  // A request made after the sample at position x waits this many samples,
  // plus its own offset, less x, for the first sample of its window.
  localparam logic [9:0] REQUEST_DISTANCE = 10'(SYMBOL_SAMPLES + PREFIX_SAMPLES - 1);

  // a sync window starting at this position or later ends in the next period
  localparam logic [8:0] SYNC_SPILL = 9'(SYMBOL_SAMPLES - FFT_POINTS + 1);

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_PENDING,
    WINDOW_OPEN
  } window_state_t;

  // ------------------------------------------------------------------
  // pin registers
  logic pin_valid;
  logic pin_mark;
  logic [31:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_mark <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
      pin_mark <= smp_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      pin_data <= smp_data;
    end
  end

  // ------------------------------------------------------------------
  // time base
  logic [8:0] position;
  logic [8:0] next_symbol;
  logic frame_last;
  logic frame_start_due;
  logic sample_taken;
  logic restart;
  logic drop_all;

  assign next_symbol = {1'b0, tb_symbol} + 9'd1;
  assign frame_last = next_symbol >= {1'b0, cfg_frame_len};
  assign frame_start_due = tb_locked & (position == LAST_POSITION) & frame_last;
  assign sample_taken = pin_valid & cfg_run & (tb_locked | pin_mark);
  assign restart = sample_taken & pin_mark & ~frame_start_due;
  assign drop_all = restart | ~cfg_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_locked <= 1'b0;
      tb_period_tick <= 1'b0;
      tb_period <= '0;
      tb_symbol <= '0;
      position <= '0;
    end else begin
      tb_period_tick <= 1'b0;
      if (!cfg_run) begin
        tb_locked <= 1'b0;
      end else if (restart) begin
        tb_locked <= 1'b1;
        tb_period_tick <= 1'b1;
        tb_period <= '0;
        tb_symbol <= '0;
        position <= '0;
      end else if (sample_taken) begin
        if (position == LAST_POSITION) begin
          tb_period_tick <= 1'b1;
          tb_period <= tb_period + 32'd1;
          tb_symbol <= frame_last ? 8'd0 : next_symbol[7:0];
          position <= '0;
        end else begin
          position <= position + 9'd1;
        end
      end
    end
  end

  // handler turns after a counted sample, one-hot
  logic [HANDLERS-1:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (!cfg_run) begin
      turn <= '0;
    end else begin
      turn <= {turn[HANDLERS-2:0], sample_taken};
    end
  end

  // ------------------------------------------------------------------
  // slots
  logic [WINDOW_SLOTS-1:0] slot_writing;
  logic [WINDOW_SLOTS-1:0] slot_held;
  logic [WINDOW_SLOTS-1:0] slot_free;
  logic slot_available;
  logic [1:0] free_slot;

  assign slot_free = ~(slot_writing | slot_held);
  assign slot_available = |slot_free;

  always_comb begin
    free_slot = 2'd0;
    for (int s = WINDOW_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // ------------------------------------------------------------------
  // window handlers, the last one for the sync window
  window_state_t state [HANDLERS];
  logic [9:0] count [HANDLERS];
  logic [1:0] slot [HANDLERS];
  logic [3:0] chan [HANDLERS];
  logic late [HANDLERS];

  logic [HANDLERS-1:0] acting;
  logic [HANDLERS-1:0] first;
  logic [HANDLERS-1:0] opening;
  logic [HANDLERS-1:0] dropping;
  logic [HANDLERS-1:0] writing;
  logic [HANDLERS-1:0] closing;
  logic sync_due;

  assign sync_due = (tb_symbol == 8'd0) & (position == cfg_sync_offset);

  always_comb begin
    for (int h = 0; h < HANDLERS; h++) begin
      acting[h] = turn[h] & cfg_run;
      if (h == SYNC_HANDLER) begin
        first[h] = acting[h] & (state[h] != WINDOW_OPEN) & sync_due;
      end else begin
        first[h] = acting[h] & (state[h] == WINDOW_PENDING) & (count[h] == 10'd0);
      end
      opening[h] = first[h] & slot_available;
      dropping[h] = first[h] & ~slot_available;
      writing[h] = opening[h] | (acting[h] & (state[h] == WINDOW_OPEN));
      closing[h] = acting[h] & (state[h] == WINDOW_OPEN) & (count[h][7:0] == 8'hff);
    end
  end

  // request acceptance, only between the counting turns of the channel handlers
  logic [HANDLERS-2:0] channel_idle;
  logic request_room;
  logic [1:0] request_handler;
  logic request_taken;

  always_comb begin
    request_handler = 2'd0;
    for (int h = CHANNEL_WINDOWS - 1; h >= 0; h--) begin
      channel_idle[h] = state[h] == WINDOW_IDLE;
      if (channel_idle[h]) begin
        request_handler = 2'(h);
      end
    end
  end

  assign request_room = |channel_idle;
  assign win_req_ready = tb_locked & cfg_run & request_room & ~pin_valid & ~(|turn[CHANNEL_WINDOWS-1:0]);
  assign request_taken = win_req_valid & win_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < HANDLERS; h++) begin
        state[h] <= WINDOW_IDLE;
        count[h] <= '0;
        slot[h] <= '0;
        chan[h] <= '0;
        late[h] <= 1'b0;
      end
    end else if (drop_all) begin
      for (int h = 0; h < HANDLERS; h++) begin
        state[h] <= WINDOW_IDLE;
      end
    end else begin
      for (int h = 0; h < HANDLERS; h++) begin
        if (request_taken && h == int'(request_handler)) begin
          state[h] <= WINDOW_PENDING;
          count[h] <= REQUEST_DISTANCE + {1'b0, win_req_offset} - {1'b0, position};
          chan[h] <= win_req_chan;
          late[h] <= win_req_offset != 9'd0;
        end

        if (opening[h]) begin
          state[h] <= WINDOW_OPEN;
          count[h] <= 10'd1;
          slot[h] <= free_slot;
          if (h == SYNC_HANDLER) begin
            late[h] <= position >= SYNC_SPILL;
          end
        end else if (dropping[h]) begin
          state[h] <= WINDOW_IDLE;
        end else if (closing[h]) begin
          state[h] <= WINDOW_IDLE;
        end else if (acting[h] && state[h] == WINDOW_OPEN) begin
          count[h] <= count[h] + 10'd1;
        end else if (acting[h] && state[h] == WINDOW_PENDING) begin
          count[h] <= count[h] - 10'd1;
        end
      end
    end
  end

  // slot states
  logic [WINDOW_SLOTS-1:0] slot_opened;
  logic [WINDOW_SLOTS-1:0] slot_closed;
  logic [WINDOW_SLOTS-1:0] slot_released;

  always_comb begin
    slot_opened = '0;
    slot_closed = '0;
    for (int h = 0; h < HANDLERS; h++) begin
      if (opening[h]) begin
        slot_opened[free_slot] = 1'b1;
      end
      if (closing[h]) begin
        slot_closed[slot[h]] = 1'b1;
      end
    end
    slot_released = '0;
    if (slot_release_valid) begin
      slot_released[slot_release_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_writing <= '0;
      slot_held <= '0;
    end else begin
      if (!cfg_run) begin
        slot_held <= '0;
      end else begin
        slot_held <= (slot_held | slot_closed) & ~slot_released;
      end
      if (drop_all) begin
        slot_writing <= '0;
      end else begin
        slot_writing <= (slot_writing | slot_opened) & ~slot_closed;
      end
    end
  end

  // ------------------------------------------------------------------
  // buffer writes, at most one a cycle
  logic write_any;
  logic [1:0] write_slot;
  logic [7:0] write_index;
  logic write_upper;

  always_comb begin
    write_slot = 2'd0;
    write_index = 8'd0;
    for (int h = 0; h < HANDLERS; h++) begin
      if (writing[h]) begin
        write_slot = opening[h] ? free_slot : slot[h];
        write_index = opening[h] ? 8'd0 : count[h][7:0];
      end
    end
  end

  assign write_any = |writing;
  assign write_upper = write_index[7];

  logic [8:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb0_en <= 1'b0;
      sb1_en <= 1'b0;
      write_addr <= '0;
    end else begin
      sb0_en <= write_any & ~write_upper;
      sb1_en <= write_any & write_upper;
      if (write_any) begin
        write_addr <= {write_slot, write_index[6:0]};
      end
    end
  end

  // the pin register holds each sample until the next, longer than its writes take
  assign sb0_addr = write_addr;
  assign sb1_addr = write_addr;
  assign sb0_data = pin_data;
  assign sb1_data = pin_data;

  // ------------------------------------------------------------------
  // completed windows
  logic close_any;
  logic close_sync;
  logic [1:0] close_slot;
  logic [3:0] close_chan;
  logic close_late;

  always_comb begin
    close_sync = 1'b0;
    close_slot = 2'd0;
    close_chan = 4'd0;
    close_late = 1'b0;
    for (int h = 0; h < HANDLERS; h++) begin
      if (closing[h]) begin
        close_sync = h == SYNC_HANDLER;
        close_slot = slot[h];
        close_chan = (h == SYNC_HANDLER) ? 4'd0 : chan[h];
        close_late = late[h];
      end
    end
  end

  assign close_any = |closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_done_valid <= 1'b0;
      win_done_sync <= 1'b0;
      win_done_slot <= '0;
      win_done_chan <= '0;
      win_done_period <= '0;
    end else begin
      win_done_valid <= close_any;
      if (close_any) begin
        win_done_sync <= close_sync;
        win_done_slot <= close_slot;
        win_done_chan <= close_chan;
        win_done_period <= tb_period - 32'(close_late);
      end
    end
  end

  // ------------------------------------------------------------------
  // drop count, held at its maximum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_window_drops <= '0;
    end else if ((|dropping) && stat_window_drops != 16'hffff) begin
      stat_window_drops <= stat_window_drops + 16'd1;
    end
  end

  // Every output that pulses or asks for a release is set only while the
  // time base is locked or a slot is held, so the clock always runs one more
  // cycle to clear it. A sample left in the pin register keeps the clock for
  // one cycle too, so no stale sample waits there while the clock is off.
  assign busy = tb_locked | pin_valid | (|slot_held);

  // a release names a slot that holds a finished window
  assert property (@(posedge clk) disable iff (!rst_n) slot_release_valid && cfg_run |-> slot_held[slot_release_slot]);

  // at most one handler acts in a cycle
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(turn));

endmodule
