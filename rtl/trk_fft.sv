// Transform engine. A job is 8 stages of 128 radix-2 butterflies, issued one a
// cycle from a program counter and worked in place on one half of the two
// banks, the other half going to the next job. Stage 0 takes its operands from
// the stage-0 source of the job's kind, and every result is written exactly 8
// cycles after its issue slot. A channel or hypothesis job is read out while
// the next job runs stage 0, and a sync job writes its last stage to u_sync at
// half rate instead.
module trk_fft
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic busy,

  input  logic job_start,
  output logic job_ready,
  input  logic [1:0] job_kind,

  output logic s0_req,
  output logic [6:0] s0_index,
  input  logic [31:0] s0_rot_a,
  input  logic [31:0] s0_rot_b,
  input  logic [31:0] s0_acq_a,
  input  logic [31:0] s0_acq_b,

  output logic ro_valid,
  output logic ro_busy,
  output logic [1:0] ro_kind,
  output logic [6:0] ro_k,
  output logic [31:0] ro_lo,
  output logic [31:0] ro_hi,

  output logic sync_wr_en,
  output logic [7:0] sync_wr_addr,
  output logic [31:0] sync_wr_data,

  output logic bank0_p0_en,
  output logic bank0_p0_we,
  output logic [7:0] bank0_p0_addr,
  output logic [31:0] bank0_p0_wdata,
  output logic bank0_p1_en,
  output logic [7:0] bank0_p1_addr,
  input  logic [31:0] bank0_p1_rdata,

  output logic bank1_p0_en,
  output logic bank1_p0_we,
  output logic [7:0] bank1_p0_addr,
  output logic [31:0] bank1_p0_wdata,
  output logic bank1_p1_en,
  output logic [7:0] bank1_p1_addr,
  input  logic [31:0] bank1_p1_rdata
);

  // program timing
  localparam int WRITE_DELAY = 8;
  localparam int SOURCE_LEAD = SRC_LATENCY - SRAM_READ_LATENCY;
  localparam logic [6:0] PC_LOAD_INDEX = 7'(SOURCE_LEAD - 2);
  localparam logic [10:0] READY_SLOTS = 11'(SOURCE_LEAD - 1);
  localparam logic [10:0] LAST_SLOT = 11'd1023;
  localparam logic [10:0] LAST_SYNC_SLOT = 11'd1151;

  typedef struct packed {
    logic [1:0] kind;
    logic half;
    logic [2:0] stage;
    logic [6:0] butterfly;
  } slot_t;

  // Bank words of a butterfly's two elements, bank 1 in 15:8 and bank 0 in
  // 7:0. The top element is the butterfly index with a 0 inserted at bit
  // 7 - stage, so its parity is the butterfly's and tells which bank holds it.
  function automatic logic [15:0] slot_words(input logic half, input logic [2:0] stage,
                                             input logic [6:0] butterfly);
    logic [6:0] low_mask;
    logic [6:0] top_index;
    logic [7:0] top_word;
    logic [7:0] bottom_word;
    low_mask = 7'h7f >> stage;
    top_index = (butterfly & ~low_mask) | ((butterfly & low_mask) >> 1);
    top_word = {half, top_index};
    bottom_word = {half, top_index | (7'h40 >> stage)};
    if (^butterfly) begin
      slot_words = {top_word, bottom_word};
    end else begin
      slot_words = {bottom_word, top_word};
    end
  endfunction

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int j = 0; j < 7; j++) begin
      bitrev7[j] = value[6 - j];
    end
  endfunction

  // ------------------------------------------------------------------
  // job start and stage-0 requests
  logic job_accept;
  logic request_active;
  logic [6:0] request_index;
  logic [1:0] request_kind;
  logic pc_load;

  assign job_accept = job_start & job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_index <= '0;
      request_kind <= JOB_CHANNEL;
    end else if (job_accept) begin
      request_active <= 1'b1;
      request_index <= '0;
      request_kind <= job_kind;
    end else if (request_active) begin
      request_active <= request_index != 7'd127;
      request_index <= request_index + 7'd1;
    end
  end

  assign s0_req = request_active;
  assign s0_index = request_index;

  // Request n is made SOURCE_LEAD cycles before slot n, and the program
  // counter runs a cycle ahead of the slot, so it takes the job at request 7.
  assign pc_load = request_active & (request_index == PC_LOAD_INDEX);

  // ------------------------------------------------------------------
  // program counter, one cycle ahead of the issue slot
  logic pc_valid;
  logic [1:0] pc_kind;
  logic pc_half;
  logic [10:0] pc_count;
  logic pc_sync;
  logic pc_half_rate;
  logic pc_issue;
  logic pc_last;
  logic pc_near_end;
  logic [10:0] pc_last_count;
  slot_t pc_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_kind <= JOB_CHANNEL;
      pc_half <= 1'b0;
      pc_count <= '0;
    end else if (pc_load) begin
      pc_valid <= 1'b1;
      pc_kind <= request_kind;
      pc_half <= ~pc_half;
      pc_count <= '0;
    end else if (pc_valid) begin
      pc_valid <= ~pc_last;
      pc_count <= pc_count + 11'd1;
    end
  end

  // a sync job's stage 7 takes two slots a butterfly, from slot 896 on
  assign pc_sync = pc_kind == JOB_SYNC;
  assign pc_half_rate = pc_sync & (pc_count[10] | (pc_count[9:7] == 3'd7));

  assign pc_slot.kind = pc_kind;
  assign pc_slot.half = pc_half;
  assign pc_slot.stage = pc_half_rate ? 3'd7 : pc_count[9:7];
  assign pc_slot.butterfly = pc_half_rate ? {pc_count[10], pc_count[6:1]} : pc_count[6:0];

  assign pc_issue = pc_valid & ~(pc_half_rate & pc_count[0]);
  assign pc_last_count = pc_sync ? LAST_SYNC_SLOT : LAST_SLOT;
  assign pc_last = pc_count == pc_last_count;
  assign pc_near_end = pc_count >= pc_last_count - READY_SLOTS;

  // A job accepted now gets its slot 0 right after the current job's last slot.
  assign job_ready = ~(request_active & (request_index <= PC_LOAD_INDEX)) & (~pc_valid | pc_near_end);

  // ------------------------------------------------------------------
  // readout counter
  logic readout_load;
  logic readout_active;
  logic [6:0] readout_word;
  logic readout_half;

  assign readout_load = pc_valid & pc_last & ~pc_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_word <= '0;
      readout_half <= 1'b0;
      ro_kind <= JOB_CHANNEL;
    end else if (readout_load) begin
      readout_active <= 1'b1;
      readout_word <= '0;
      readout_half <= pc_half;
      ro_kind <= pc_kind;
    end else if (readout_active) begin
      readout_active <= readout_word != 7'd127;
      readout_word <= readout_word + 7'd1;
    end
  end

  // ------------------------------------------------------------------
  // bank reads, issue slot t
  logic pc_reads;
  logic [15:0] pc_words;
  logic read_en;

  assign pc_reads = pc_issue & (pc_slot.stage != 3'd0);
  assign pc_words = slot_words(pc_half, pc_slot.stage, pc_slot.butterfly);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= pc_reads | readout_active;
    end
  end

  always_ff @(posedge clk) begin
    if (pc_reads) begin
      bank0_p1_addr <= pc_words[7:0];
      bank1_p1_addr <= pc_words[15:8];
    end else begin
      bank0_p1_addr <= {readout_half, readout_word};
      bank1_p1_addr <= {readout_half, readout_word};
    end
  end

  assign bank0_p1_en = read_en;
  assign bank1_p1_en = read_en;

  // ------------------------------------------------------------------
  // slot pipeline, entry d holds the slot issued d cycles ago
  logic [WRITE_DELAY-1:0] slot_valid;
  slot_t slot_pipe [WRITE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[WRITE_DELAY-2:0], pc_issue};
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe[0] <= pc_slot;
    for (int d = 1; d < WRITE_DELAY; d++) begin
      slot_pipe[d] <= slot_pipe[d-1];
    end
  end

  // twiddle index at t + 2
  logic [6:0] twiddle_index;

  always_ff @(posedge clk) begin
    twiddle_index <= slot_pipe[SRAM_READ_LATENCY-1].butterfly << slot_pipe[SRAM_READ_LATENCY-1].stage;
  end

  // operand selects, registered at t + 2 to keep them off the read data path
  logic operand_acq;
  logic operand_rot;
  logic operand_swap;
  logic operand_inverse;

  always_ff @(posedge clk) begin
    operand_acq <= (slot_pipe[SRAM_READ_LATENCY-1].stage == 3'd0)
                 & (slot_pipe[SRAM_READ_LATENCY-1].kind == JOB_HYPOTHESIS);
    operand_rot <= (slot_pipe[SRAM_READ_LATENCY-1].stage == 3'd0)
                 & (slot_pipe[SRAM_READ_LATENCY-1].kind != JOB_HYPOTHESIS);
    operand_swap <= ^slot_pipe[SRAM_READ_LATENCY-1].butterfly;
    operand_inverse <= slot_pipe[SRAM_READ_LATENCY-1].kind == JOB_HYPOTHESIS;
  end

  // operands at t + 3
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    if (operand_acq) begin
      operand_a = s0_acq_a;
      operand_b = s0_acq_b;
    end else if (operand_rot) begin
      operand_a = s0_rot_a;
      operand_b = s0_rot_b;
    end else if (operand_swap) begin
      operand_a = bank1_p1_rdata;
      operand_b = bank0_p1_rdata;
    end else begin
      operand_a = bank0_p1_rdata;
      operand_b = bank1_p1_rdata;
    end
  end

  // butterfly, results at t + 7
  logic [31:0] result_top;
  logic [31:0] result_bottom;

  trk_fft_butterfly u_butterfly (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .twiddle_index(twiddle_index),
    .inverse(operand_inverse),
    .top(result_top),
    .bottom(result_bottom)
  );

  // ------------------------------------------------------------------
  // write carry at t + 7, bank writes presented at t + 8
  slot_t write_slot;
  logic write_sync;
  logic [15:0] write_words;
  logic write_en;

  assign write_slot = slot_pipe[WRITE_DELAY-1];
  assign write_sync = (write_slot.kind == JOB_SYNC) & (write_slot.stage == 3'd7);
  assign write_words = slot_words(write_slot.half, write_slot.stage, write_slot.butterfly);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= slot_valid[WRITE_DELAY-1] & ~write_sync;
    end
  end

  always_ff @(posedge clk) begin
    bank0_p0_addr <= write_words[7:0];
    bank1_p0_addr <= write_words[15:8];
    if (^write_slot.butterfly) begin
      bank0_p0_wdata <= result_bottom;
      bank1_p0_wdata <= result_top;
    end else begin
      bank0_p0_wdata <= result_top;
      bank1_p0_wdata <= result_bottom;
    end
  end

  assign bank0_p0_en = write_en;
  assign bank1_p0_en = write_en;
  assign bank0_p0_we = 1'b1;
  assign bank1_p0_we = 1'b1;

  // sync spectrum, bin bitrev8(2b) at t + 8 and bin bitrev8(2b) + 128 at t + 9
  logic sync_first;
  logic sync_second;
  logic [31:0] sync_hold;

  assign sync_first = slot_valid[WRITE_DELAY-1] & write_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_wr_en <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_wr_en <= sync_first | sync_second;
      sync_second <= sync_first;
    end
  end

  always_ff @(posedge clk) begin
    sync_hold <= result_bottom;
    if (sync_first) begin
      sync_wr_addr <= {1'b0, bitrev7(write_slot.butterfly)};
      sync_wr_data <= result_top;
    end else begin
      sync_wr_addr <= {1'b1, sync_wr_addr[6:0]};
      sync_wr_data <= sync_hold;
    end
  end

  // ------------------------------------------------------------------
  // readout, bins k and k + 128 from word bitrev7(k)
  logic [SRAM_READ_LATENCY:0] readout_pipe;
  logic readout_tail;
  logic [6:0] readout_out_word;
  logic readout_data;

  assign readout_data = readout_pipe[SRAM_READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pipe <= '0;
      ro_valid <= 1'b0;
      readout_tail <= 1'b0;
      readout_out_word <= '0;
    end else begin
      readout_pipe <= {readout_pipe[SRAM_READ_LATENCY-1:0], readout_active};
      ro_valid <= readout_data;
      readout_tail <= ro_valid;
      readout_out_word <= readout_out_word + 7'(readout_data);
    end
  end

  logic readout_clk;

  trk_clock_gate u_cg_readout (
    .clk(clk),
    .en(readout_data),
    .scan_en(scan_en),
    .gclk(readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    ro_k <= bitrev7(readout_out_word);
    if (^readout_out_word) begin
      ro_lo <= bank1_p1_rdata;
      ro_hi <= bank0_p1_rdata;
    end else begin
      ro_lo <= bank0_p1_rdata;
      ro_hi <= bank1_p1_rdata;
    end
  end

  // ------------------------------------------------------------------
  // status
  assign ro_busy = (request_active & (request_kind != JOB_SYNC)) | (pc_valid & ~pc_sync)
                 | readout_active | (|readout_pipe) | ro_valid | readout_tail;

  assign busy = request_active | pc_valid | (|slot_valid) | read_en | write_en
              | sync_wr_en | ro_busy;

  // ------------------------------------------------------------------
  // assertions
  logic pc_bank_write;
  logic pc_sync_write;

  assign pc_bank_write = pc_issue & ~(pc_sync & (pc_slot.stage == 3'd7));
  assign pc_sync_write = pc_issue & pc_sync & (pc_slot.stage == 3'd7);

  // one job at a time
  assert property (@(posedge clk) disable iff (!rst_n) job_start |-> job_ready);
  assert property (@(posedge clk) disable iff (!rst_n) pc_load |-> !pc_valid || pc_last);

  // one request a port a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(pc_reads && readout_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(sync_first && sync_second));

  // Every write lands 8 cycles after its issue slot. The check looks back
  // from the write, because the clock is stopped through a reset and a
  // look forward from the issue would reach across one.
  assert property (@(posedge clk) disable iff (!rst_n)
    write_en |-> $past(pc_bank_write, WRITE_DELAY + 1)
                 && bank0_p0_addr == $past(pc_words[7:0], WRITE_DELAY + 1)
                 && bank1_p0_addr == $past(pc_words[15:8], WRITE_DELAY + 1));
  assert property (@(posedge clk) disable iff (!rst_n)
    sync_wr_en && !sync_wr_addr[7] |-> $past(pc_sync_write, WRITE_DELAY + 1));
  assert property (@(posedge clk) disable iff (!rst_n)
    sync_wr_en && sync_wr_addr[7] |-> $past(pc_sync_write, WRITE_DELAY + 2));

  // no word is read by a later slot before its write has landed
  assert property (@(posedge clk) disable iff (!rst_n)
    write_en |-> !(read_en && (bank0_p1_addr == bank0_p0_addr || bank1_p1_addr == bank1_p0_addr)));

  for (genvar d = 1; d < WRITE_DELAY; d++) begin : g_write_after_read
    assert property (@(posedge clk) disable iff (!rst_n)
      write_en |-> !($past(read_en, d) && $past(bank0_p1_addr, d) == bank0_p0_addr));
    assert property (@(posedge clk) disable iff (!rst_n)
      write_en |-> !($past(read_en, d) && $past(bank1_p1_addr, d) == bank1_p0_addr));
  end

endmodule
