// Sequencer. At each period tick it asks capture for the next period's
// channel window, taken from the slot map or by a channel in pull-in, and it
// sends a coast request for a slot-map channel that pull-in displaces.
// Completed windows and one hypothesis credit a period are queued for the
// transform engine, and the next job is chosen a cycle ahead by the queue
// rules, so that it can start in the first cycle the engine is ready.
module trk_sched
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cfg_run,
  input  logic cfg_acq_en,
  input  logic [15:0] cfg_slot_valid,
  input  logic [63:0] cfg_slot_map,

  input  logic tb_locked,
  input  logic tb_period_tick,
  input  logic [31:0] tb_period,
  input  logic [7:0] tb_symbol,

  output logic win_req_valid,
  input  logic win_req_ready,
  output logic [3:0] win_req_chan,
  output logic [8:0] win_req_offset,

  input  logic win_done_valid,
  input  logic win_done_sync,
  input  logic [1:0] win_done_slot,
  input  logic [3:0] win_done_chan,
  input  logic [31:0] win_done_period,

  input  logic [15:0] chan_active,
  input  logic [143:0] chan_offset,
  input  logic pullin_valid,
  input  logic [3:0] pullin_chan,

  output logic coast_valid,
  input  logic coast_ready,
  output logic [3:0] coast_chan,
  output logic [31:0] coast_period,

  output logic nco_req_valid,
  output logic [3:0] nco_req_chan,
  output logic [31:0] nco_req_period,
  input  logic nco_rsp_valid,
  output logic nco_cancel,
  output logic [3:0] nco_cancel_chan,
  input  logic [31:0] nco_phase,
  input  logic [31:0] nco_freq,
  input  logic [31:0] nco_rate,
  input  logic [15:0] nco_tau,

  input  logic [31:0] acq_sync_rate,
  input  logic acq_ready,

  output logic job_start,
  input  logic job_ready,
  output logic [1:0] job_kind,
  output logic [1:0] job_slot,
  output logic [3:0] job_chan,
  output logic [31:0] job_period,
  output logic [31:0] job_phase,
  output logic [31:0] job_freq,
  output logic [31:0] job_rate,
  output logic [15:0] job_tau,

  input  logic ro_busy,
  input  logic ramp_busy,
  output logic engine_active
);

  localparam int QUEUE_DEPTH = WINDOW_SLOTS;
  localparam logic [1:0] CREDIT_MAX = 2'd3;
  localparam logic [5:0] TAIL_CYCLES = 6'd32;

  // The engine raises job_ready 9 cycles before its last slot, so a
  // hypothesis that follows a sync job 24 slots after that slot is chosen
  // 32 ready cycles on and starts on the next.
  localparam int SYNC_GAP = 24;
  localparam int READY_LEAD = SRC_LATENCY - SRAM_READ_LATENCY;
  localparam logic [5:0] GAP_COUNT = 6'(SYNC_GAP + READY_LEAD - 1);

  logic running;

  assign running = cfg_run & tb_locked;

  // ------------------------------------------------------------------
  // window request for the next period
  logic [3:0] next_update;
  logic [3:0] map_chan;
  logic map_ok;
  logic [3:0] request_chan;
  logic coast_due;

  assign next_update = tb_period[3:0] + 4'd1;
  assign map_chan = cfg_slot_map[{next_update, 2'b00} +: 4];
  assign map_ok = cfg_slot_valid[next_update] & chan_active[map_chan];
  assign request_chan = pullin_valid ? pullin_chan : map_chan;
  assign coast_due = pullin_valid & map_ok & (map_chan != pullin_chan);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req_valid <= 1'b0;
      win_req_chan <= '0;
      win_req_offset <= '0;
    end else if (!running) begin
      win_req_valid <= 1'b0;
    end else if (tb_period_tick) begin
      win_req_valid <= pullin_valid | map_ok;
      win_req_chan <= request_chan;
      win_req_offset <= chan_offset[request_chan * 9 +: 9];
    end else if (win_req_ready) begin
      win_req_valid <= 1'b0;
    end
  end

  // coast request for the displaced channel, held until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coast_valid <= 1'b0;
      coast_chan <= '0;
      coast_period <= '0;
    end else if (running && tb_period_tick && coast_due) begin
      coast_valid <= 1'b1;
      coast_chan <= map_chan;
      coast_period <= tb_period + 32'd1;
    end else if (coast_ready) begin
      coast_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // window queue in completion order
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic entry_sync [QUEUE_DEPTH];
  logic [1:0] entry_slot [QUEUE_DEPTH];
  logic [3:0] entry_chan [QUEUE_DEPTH];
  logic [31:0] entry_period [QUEUE_DEPTH];

  logic push;
  logic pop;
  logic [1:0] pop_index;

  assign push = running & win_done_valid;

  // remove the started entry, then append
  logic [QUEUE_DEPTH-1:0] kept_valid;
  logic kept_sync [QUEUE_DEPTH];
  logic [1:0] kept_slot [QUEUE_DEPTH];
  logic [3:0] kept_chan [QUEUE_DEPTH];
  logic [31:0] kept_period [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] append;
  logic [QUEUE_DEPTH-1:0] moved;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      moved[i] = pop && i >= int'(pop_index) && i < QUEUE_DEPTH - 1;
      if (moved[i]) begin
        kept_valid[i] = entry_valid[i+1];
        kept_sync[i] = entry_sync[i+1];
        kept_slot[i] = entry_slot[i+1];
        kept_chan[i] = entry_chan[i+1];
        kept_period[i] = entry_period[i+1];
      end else begin
        kept_valid[i] = entry_valid[i] & ~(pop && i >= int'(pop_index));
        kept_sync[i] = entry_sync[i];
        kept_slot[i] = entry_slot[i];
        kept_chan[i] = entry_chan[i];
        kept_period[i] = entry_period[i];
      end
    end
  end

  // entries stay packed from index 0, so the first free one takes the push
  always_comb begin
    append = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!kept_valid[i]) begin
        append = '0;
        append[i] = push;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (!running) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | append;
    end
  end

  // entry fields, one clock gate for each entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [38:0] stored;

    trk_clock_gate u_cg (
      .clk(clk),
      .en(append[entry] | moved[entry]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (append[entry]) begin
        stored <= {win_done_sync, win_done_slot, win_done_chan, win_done_period};
      end else begin
        stored <= {kept_sync[entry], kept_slot[entry], kept_chan[entry], kept_period[entry]};
      end
    end

    assign entry_sync[entry] = stored[38];
    assign entry_slot[entry] = stored[37:36];
    assign entry_chan[entry] = stored[35:32];
    assign entry_period[entry] = stored[31:0];
  end

  // oldest sync and oldest channel entries
  logic sync_found;
  logic [1:0] sync_index;
  logic chan_found;
  logic [1:0] chan_index;

  always_comb begin
    sync_found = 1'b0;
    sync_index = 2'd0;
    chan_found = 1'b0;
    chan_index = 2'd0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_sync[i]) begin
        sync_found = 1'b1;
        sync_index = 2'(i);
      end
      if (entry_valid[i] && !entry_sync[i]) begin
        chan_found = 1'b1;
        chan_index = 2'(i);
      end
    end
  end

  // ------------------------------------------------------------------
  // NCO start values of the oldest channel window, fetched ahead of its job
  typedef enum logic [1:0] {
    NCO_IDLE,
    NCO_REQUEST,
    NCO_HELD
  } nco_state_t;

  nco_state_t nco_state;
  logic nco_discard;
  logic [1:0] nco_slot;
  logic [31:0] held_phase;
  logic [31:0] held_freq;
  logic [31:0] held_rate;
  logic [15:0] held_tau;
  logic channel_start;

  // A request already made is seen through to its response even when the
  // queue is cleared, and the response is then dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_state <= NCO_IDLE;
      nco_discard <= 1'b0;
      nco_slot <= '0;
      nco_req_chan <= '0;
      nco_req_period <= '0;
    end else begin
      case (nco_state)
        NCO_IDLE: begin
          if (running && chan_found) begin
            nco_state <= NCO_REQUEST;
            nco_discard <= 1'b0;
            nco_slot <= entry_slot[chan_index];
            nco_req_chan <= entry_chan[chan_index];
            nco_req_period <= entry_period[chan_index];
          end
        end
        NCO_REQUEST: begin
          if (!running) begin
            nco_discard <= 1'b1;
          end
          if (nco_rsp_valid) begin
            nco_state <= (nco_discard || !running) ? NCO_IDLE : NCO_HELD;
          end
        end
        default: begin
          if (!running || channel_start) begin
            nco_state <= NCO_IDLE;
          end
        end
      endcase
    end
  end

  assign nco_req_valid = nco_state == NCO_REQUEST;

  // The tracker holds a channel in flight from its answer until the job's
  // write-back, so an answer that will never get its job is handed back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_cancel <= 1'b0;
      nco_cancel_chan <= '0;
    end else begin
      nco_cancel <= ((nco_state == NCO_REQUEST) & nco_rsp_valid & (nco_discard | ~running))
                  | ((nco_state == NCO_HELD) & ~running & ~channel_start);
      nco_cancel_chan <= nco_req_chan;
    end
  end

  logic held_clk;

  trk_clock_gate u_cg_held (
    .clk(clk),
    .en(nco_req_valid & nco_rsp_valid),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_phase <= nco_phase;
    held_freq <= nco_freq;
    held_rate <= nco_rate;
    held_tau <= nco_tau;
  end

  // ------------------------------------------------------------------
  // hypothesis credits
  logic spectrum_seen;
  logic credit_add;
  logic credit_take;
  logic [1:0] credits;
  logic hypothesis_due;

  // The spectrum is rewritten during every sync job, which drops acq_ready
  // for a while; a credit still comes in every period once one has existed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_seen <= 1'b0;
    end else if (!running || !cfg_acq_en) begin
      spectrum_seen <= 1'b0;
    end else if (acq_ready) begin
      spectrum_seen <= 1'b1;
    end
  end

  assign credit_add = tb_period_tick & cfg_acq_en & (spectrum_seen | acq_ready);
  assign credit_take = job_start & (job_kind == JOB_HYPOTHESIS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (!running || !cfg_acq_en) begin
      credits <= '0;
    end else if (credit_add && !credit_take && credits != CREDIT_MAX) begin
      credits <= credits + 2'd1;
    end else if (credit_take && !credit_add) begin
      credits <= credits - 2'd1;
    end
  end

  assign hypothesis_due = (credits != 2'd0) & acq_ready;

  // ------------------------------------------------------------------
  // queue rules
  logic last_valid;
  logic [1:0] last_kind;
  logic [5:0] ready_count;
  logic after_channel;
  logic after_sync;
  logic rotator_free;
  logic gap_done;
  logic nco_ready;

  assign after_channel = last_valid & (last_kind == JOB_CHANNEL);
  assign after_sync = last_valid & (last_kind == JOB_SYNC);
  assign rotator_free = ~ro_busy & ~ramp_busy;
  assign gap_done = ready_count == GAP_COUNT;
  assign nco_ready = (nco_state == NCO_HELD) & (nco_slot == entry_slot[chan_index]);

  logic choose_valid;
  logic [1:0] choose_kind;
  logic [1:0] choose_index;

  always_comb begin
    choose_valid = 1'b0;
    choose_kind = JOB_HYPOTHESIS;
    choose_index = 2'd0;
    if (after_channel && hypothesis_due) begin
      choose_valid = 1'b1;
    end else if (after_channel && !rotator_free) begin
      choose_valid = 1'b0;
    end else if (sync_found) begin
      choose_valid = 1'b1;
      choose_kind = JOB_SYNC;
      choose_index = sync_index;
    end else if (chan_found) begin
      choose_valid = nco_ready;
      choose_kind = JOB_CHANNEL;
      choose_index = chan_index;
    end else if (hypothesis_due) begin
      choose_valid = ~after_sync | gap_done;
    end
  end

  // chosen job, registered, started when the engine is ready
  logic candidate_valid;
  logic [1:0] candidate_index;
  logic [31:0] candidate_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      job_kind <= JOB_CHANNEL;
      job_slot <= '0;
      job_chan <= '0;
      candidate_period <= '0;
    end else begin
      candidate_valid <= running & choose_valid & ~job_start;
      candidate_index <= choose_index;
      job_kind <= choose_kind;
      job_slot <= entry_slot[choose_index];
      job_chan <= entry_chan[choose_index];
      candidate_period <= entry_period[choose_index];
    end
  end

  // The candidate is cleared for the cycle after a start, when it would
  // still name the entry just taken. A hypothesis chosen a cycle ago is
  // held back if the spectrum has just gone.
  assign job_start = candidate_valid & job_ready & running & ((job_kind != JOB_HYPOTHESIS) | acq_ready);

  assign pop = job_start & (job_kind != JOB_HYPOTHESIS);
  assign pop_index = candidate_index;
  assign channel_start = job_start & (job_kind == JOB_CHANNEL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_kind <= JOB_CHANNEL;
      ready_count <= '0;
    end else begin
      if (job_start) begin
        last_valid <= 1'b1;
        last_kind <= job_kind;
        ready_count <= '0;
      end else if (job_ready && !gap_done) begin
        ready_count <= ready_count + 6'd1;
      end
    end
  end

  // job values
  always_comb begin
    job_period = tb_period;
    job_phase = '0;
    job_freq = '0;
    job_rate = '0;
    job_tau = '0;
    if (job_kind == JOB_CHANNEL) begin
      job_period = candidate_period;
      job_phase = held_phase;
      job_freq = held_freq;
      job_rate = held_rate;
      job_tau = held_tau;
    end else if (job_kind == JOB_SYNC) begin
      job_rate = acq_sync_rate;
    end
  end

  // ------------------------------------------------------------------
  // engine activity
  logic engine_idle;
  logic in_flight;
  logic [5:0] tail_count;

  assign engine_idle = job_ready & rotator_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      tail_count <= '0;
    end else if (job_start) begin
      in_flight <= 1'b1;
      tail_count <= '0;
    end else if (in_flight && engine_idle) begin
      in_flight <= 1'b0;
      tail_count <= TAIL_CYCLES;
    end else if (tail_count != 6'd0) begin
      tail_count <= tail_count - 6'd1;
    end
  end

  assign engine_active = candidate_valid | (|entry_valid) | hypothesis_due | in_flight | (tail_count != 6'd0);

  // ------------------------------------------------------------------
  // assertions
  // capture has as many slots as the queue has entries
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !(&kept_valid));

  // the tracker answers only a request, and takes a coast within a period
  assert property (@(posedge clk) disable iff (!rst_n) nco_rsp_valid |-> nco_req_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    running && tb_period_tick && coast_due |-> !coast_valid || coast_ready);

  // a window's NCO values belong to it
  assert property (@(posedge clk) disable iff (!rst_n)
    channel_start |-> nco_state == NCO_HELD && nco_slot == job_slot);

endmodule
