// Carrier rotator. For channel and sync jobs, lane 0 turns samples 0 to 127
// and lane 1 samples 128 to 255 of the job's window slot, each stepping its
// own phase and frequency accumulators once a sample. Stage-0 requests are
// delayed so that the buffer read, the phasor lookup and the complex multiply
// end exactly SRC_LATENCY cycles after the request. During a channel readout
// the same lanes turn bins k and k + 128 by the fractional timing ramp.
module trk_rotator
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic busy,
  output logic ramp_busy,

  input  logic job_start,
  input  logic [1:0] job_kind,
  input  logic [1:0] job_slot,
  input  logic [31:0] job_phase,
  input  logic [31:0] job_freq,
  input  logic [31:0] job_rate,
  input  logic [15:0] job_tau,

  input  logic s0_req,
  input  logic [6:0] s0_index,
  output logic [31:0] s0_a,
  output logic [31:0] s0_b,

  output logic slot_release_valid,
  output logic [1:0] slot_release_slot,

  output logic sb0_en,
  output logic [8:0] sb0_addr,
  input  logic [31:0] sb0_data,
  output logic sb1_en,
  output logic [8:0] sb1_addr,
  input  logic [31:0] sb1_data,

  input  logic ro_valid,
  input  logic [1:0] ro_kind,
  input  logic [6:0] ro_k,
  input  logic [31:0] ro_lo,
  input  logic [31:0] ro_hi,

  output logic bin_valid,
  output logic [6:0] bin_k,
  output logic [31:0] bin_lo,
  output logic [31:0] bin_hi
);

  // stage-0 request timing, in cycles after the request
  localparam int LANE_LATENCY = 4;
  localparam int READ_STAGE = SRC_LATENCY - LANE_LATENCY - SRAM_READ_LATENCY;
  localparam int DATA_STAGE = READ_STAGE + SRAM_READ_LATENCY;
  localparam int INDEX_STAGE = DATA_STAGE - 1;
  localparam int REQUEST_STAGES = SRC_LATENCY - 1;

  // readout ramp timing, in cycles after ro_valid
  localparam int RAMP_LATENCY = 6;

  localparam logic [6:0] LAST_INDEX = 7'(FFT_POINTS / 2 - 1);
  localparam logic [23:0] RAMP_ROUND = 24'(2 ** 13 - 1);

  // ------------------------------------------------------------------
  // job
  logic rotator_job;
  logic channel_job;
  logic armed;
  logic lane1_skip;
  logic [1:0] slot;
  logic [31:0] rate;
  logic [31:0] rate_skip;
  logic signed [16:0] ramp_neg_tau;
  logic [23:0] ramp_base_upper;

  assign rotator_job = job_start & ((job_kind == JOB_CHANNEL) | (job_kind == JOB_SYNC));
  assign channel_job = job_start & (job_kind == JOB_CHANNEL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      lane1_skip <= 1'b0;
      slot <= '0;
    end else begin
      lane1_skip <= rotator_job;
      if (rotator_job) begin
        armed <= 1'b1;
        slot <= job_slot;
      end else if (armed && s0_req && s0_index == LAST_INDEX) begin
        armed <= 1'b0;
      end
    end
  end

  // job rate
  logic rate_clk;

  trk_clock_gate u_cg_rate (
    .clk(clk),
    .en(rotator_job),
    .scan_en(scan_en),
    .gclk(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= job_rate;
    rate_skip <= (job_rate << 13) - (job_rate << 6);
  end

  // bin m of lane 1 has m - 256 = k - 128, so its ramp base adds 128 tau, with tau signed
  logic ramp_clk;

  trk_clock_gate u_cg_ramp (
    .clk(clk),
    .en(channel_job),
    .scan_en(scan_en),
    .gclk(ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    ramp_neg_tau <= -$signed({job_tau[15], job_tau});
    ramp_base_upper <= RAMP_ROUND + {job_tau[15], job_tau, 7'd0};
  end

  // ------------------------------------------------------------------
  // stage-0 requests
  logic [REQUEST_STAGES:1] request;
  logic [6:0] index [1:READ_STAGE];
  logic [DATA_STAGE:READ_STAGE+1] last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= {request[REQUEST_STAGES-1:1], s0_req & (armed | rotator_job)};
    end
  end

  always_ff @(posedge clk) begin
    index[1] <= s0_index;
    for (int s = 2; s <= READ_STAGE; s++) begin
      index[s] <= index[s-1];
    end
    last <= {last[DATA_STAGE-1:READ_STAGE+1], index[READ_STAGE] == LAST_INDEX};
  end

  // symbol buffer reads, at word 128 slot + n
  assign sb0_en = request[READ_STAGE];
  assign sb1_en = request[READ_STAGE];
  assign sb0_addr = {slot, index[READ_STAGE]};
  assign sb1_addr = {slot, index[READ_STAGE]};

  // the slot is free once the data of its last read is in the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= request[DATA_STAGE] & last[DATA_STAGE];
    end
  end

  assign slot_release_slot = slot;

  // ------------------------------------------------------------------
  // readout ramp
  logic [RAMP_LATENCY:1] ramp;
  logic [6:0] ramp_k [1:RAMP_LATENCY];
  logic [31:0] ramp_lo;
  logic [31:0] ramp_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= '0;
    end else begin
      ramp <= {ramp[RAMP_LATENCY-1:1], ro_valid & (ro_kind == JOB_CHANNEL)};
    end
  end

  always_ff @(posedge clk) begin
    ramp_k[1] <= ro_k;
    for (int s = 2; s <= RAMP_LATENCY; s++) begin
      ramp_k[s] <= ramp_k[s-1];
    end
    ramp_lo <= ro_lo;
    ramp_hi <= ro_hi;
  end

  assign bin_valid = ramp[RAMP_LATENCY];
  assign bin_k = ramp_k[RAMP_LATENCY];
  assign ramp_busy = |ramp;

  // ------------------------------------------------------------------
  // lanes, lane 1 skipping its first 128 samples in the cycle after the start
  logic [31:0] lane0_result;
  logic [31:0] lane1_result;

  trk_rotator_lane u_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(rotator_job),
    .load_phase(job_phase),
    .load_freq(job_freq),
    .rate(rate),
    .skip(1'b0),
    .skip_offset(32'd0),
    .step(request[INDEX_STAGE]),
    .read_data(sb0_data),
    .ramp_index_select(ramp[1]),
    .ramp_k(ramp_k[1]),
    .ramp_neg_tau(ramp_neg_tau),
    .ramp_base(RAMP_ROUND),
    .ramp_data_select(ramp[2]),
    .ramp_data(ramp_lo),
    .result(lane0_result)
  );

  trk_rotator_lane u_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(rotator_job),
    .load_phase(job_phase),
    .load_freq(job_freq),
    .rate(rate),
    .skip(lane1_skip),
    .skip_offset(rate_skip),
    .step(request[INDEX_STAGE]),
    .read_data(sb1_data),
    .ramp_index_select(ramp[1]),
    .ramp_k(ramp_k[1]),
    .ramp_neg_tau(ramp_neg_tau),
    .ramp_base(ramp_base_upper),
    .ramp_data_select(ramp[2]),
    .ramp_data(ramp_hi),
    .result(lane1_result)
  );

  // stage 0 and the channel readout never overlap, so they share the lane outputs
  assign s0_a = lane0_result;
  assign s0_b = lane1_result;
  assign bin_lo = lane0_result;
  assign bin_hi = lane1_result;

  assign busy = armed | (|request) | slot_release_valid | ramp_busy;

  // the lanes serve one of stage 0 and the ramp at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(ramp[1] && request[INDEX_STAGE]));
  assert property (@(posedge clk) disable iff (!rst_n) !(ramp[2] && request[DATA_STAGE]));

endmodule
