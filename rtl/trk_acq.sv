// Acquisition correlator. During a hypothesis job two lanes read the sync
// spectrum and the bin-shifted replica for each stage-0 request and hand the
// engine S conj(R) exactly SRC_LATENCY cycles later. The inverse transform
// comes back on the readout, where the peak search and the detection test
// run, and the search unit chooses the hypotheses, steps the sync jobs' rate
// hypothesis and sends a detection report after both neighbour shifts.
module trk_acq
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic busy,

  input  logic cfg_acq_en,
  input  logic [7:0] cfg_acq_shift_min,
  input  logic [7:0] cfg_acq_shift_count,
  input  logic [1:0] cfg_acq_seq_mask,
  input  logic [31:0] cfg_acq_rate_start,
  input  logic [31:0] cfg_acq_rate_step,
  input  logic [5:0] cfg_acq_rate_count,
  input  logic [15:0] cfg_acq_threshold,

  input  logic job_start,
  input  logic [1:0] job_kind,
  input  logic [31:0] job_period,
  output logic acq_ready,
  output logic [31:0] sync_rate,

  input  logic s0_req,
  input  logic [6:0] s0_index,
  output logic [31:0] s0_a,
  output logic [31:0] s0_b,

  input  logic ro_valid,
  input  logic [1:0] ro_kind,
  input  logic [6:0] ro_k,
  input  logic [31:0] ro_lo,
  input  logic [31:0] ro_hi,

  input  logic sync_wr_en,
  input  logic [7:0] sync_wr_addr,
  input  logic [31:0] sync_wr_data,

  input  logic cfgw_valid,
  input  logic [1:0] cfgw_target,
  input  logic [9:0] cfgw_addr,
  input  logic [31:0] cfgw_data,
  output logic cfgw_ready,

  output logic rpt_valid,
  output logic [31:0] rpt_data,
  output logic rpt_last,
  input  logic rpt_ready,

  output logic [31:0] stat_hypotheses,
  output logic [15:0] stat_detections,

  output logic sync_p0_en,
  output logic sync_p0_we,
  output logic [7:0] sync_p0_addr,
  output logic [31:0] sync_p0_wdata,
  input  logic [31:0] sync_p0_rdata,
  output logic sync_p1_en,
  output logic [7:0] sync_p1_addr,
  input  logic [31:0] sync_p1_rdata,

  output logic replica_p0_en,
  output logic replica_p0_we,
  output logic [8:0] replica_p0_addr,
  output logic [31:0] replica_p0_wdata,
  input  logic [31:0] replica_p0_rdata,
  output logic replica_p1_en,
  output logic [8:0] replica_p1_addr,
  input  logic [31:0] replica_p1_rdata
);

  // read register, two multiply stages and saturation
  localparam int LANE_STAGES = 4;
  // request delay that makes the products land exactly SRC_LATENCY cycles after s0_req
  localparam int REQUEST_DELAY = SRC_LATENCY - 1 - SRAM_READ_LATENCY - LANE_STAGES;

  // jobs
  logic hypothesis_start;
  logic sync_start;
  logic lane_active;
  logic hypothesis_request;

  assign hypothesis_start = job_start & (job_kind == JOB_HYPOTHESIS);
  assign sync_start = job_start & (job_kind == JOB_SYNC);
  assign hypothesis_request = s0_req & (job_start ? (job_kind == JOB_HYPOTHESIS) : lane_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else if (job_start) begin
      lane_active <= (job_kind == JOB_HYPOTHESIS);
    end
  end

  // request delay
  logic [REQUEST_DELAY-1:0] request_valid;
  logic [6:0] request_index [REQUEST_DELAY];
  logic read_next;
  logic [6:0] read_next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[REQUEST_DELAY-2:0], hypothesis_request};
    end
  end

  always_ff @(posedge clk) begin
    request_index[0] <= s0_index;
    for (int i = 1; i < REQUEST_DELAY; i++) begin
      request_index[i] <= request_index[i-1];
    end
  end

  assign read_next = request_valid[REQUEST_DELAY-1];
  assign read_next_index = request_index[REQUEST_DELAY-1];

  // replica writes
  // An accepted write reaches port 0 in the next cycle, so ready looks at the
  // read that lane 0 will make then.
  logic lane_seq;
  logic [7:0] lane_shift;
  logic [7:0] replica_bin;
  logic replica_write;

  assign cfgw_ready = ~read_next;
  assign replica_write = cfgw_valid & cfgw_ready & (cfgw_target == TARGET_REPLICA) & ~cfgw_addr[9];
  assign replica_bin = {1'b0, read_next_index} - lane_shift;

  // memory requests
  logic read_valid;
  logic [6:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      replica_p0_en <= 1'b0;
      replica_p0_we <= 1'b0;
    end else begin
      read_valid <= read_next;
      replica_p0_en <= read_next | replica_write;
      replica_p0_we <= ~read_next & replica_write;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= read_next_index;
    replica_p0_addr <= read_next ? {lane_seq, replica_bin} : cfgw_addr[8:0];
    replica_p0_wdata <= cfgw_data;
    replica_p1_addr <= {lane_seq, ~replica_bin[7], replica_bin[6:0]};
  end

  // the sync job's writes reach port 0 in the cycle they arrive
  assign sync_p0_en = sync_wr_en | read_valid;
  assign sync_p0_we = sync_wr_en;
  assign sync_p0_addr = sync_wr_en ? sync_wr_addr : {1'b0, read_index};
  assign sync_p0_wdata = sync_wr_data;
  assign sync_p1_en = read_valid;
  assign sync_p1_addr = {1'b1, read_index};
  assign replica_p1_en = read_valid;

  // port 0 sharing
  sync_port0_shared : assert property (
    @(posedge clk) !(sync_wr_en && read_valid)
  );

  replica_port0_shared : assert property (
    @(posedge clk) !(replica_p0_we && read_valid)
  );

  // product lanes
  trk_acq_lane u_lane0 (
    .clk(clk),
    .sync_word(sync_p0_rdata),
    .replica_word(replica_p0_rdata),
    .product(s0_a)
  );

  trk_acq_lane u_lane1 (
    .clk(clk),
    .sync_word(sync_p1_rdata),
    .replica_word(replica_p1_rdata),
    .product(s0_b)
  );

  // Read data and the lane stages need clock edges for this many cycles
  // after the last request leaves.
  logic [2:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (read_valid) begin
      drain <= 3'(SRAM_READ_LATENCY + LANE_STAGES - 1);
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // peak search and detection test
  logic peak_busy;
  logic peak_done;
  logic [15:0] peak;
  logic [7:0] peak_position;
  logic [23:0] noise_sum;
  logic [15:0] neighbour_magnitude;
  logic [7:0] detection_position;

  trk_acq_peak u_peak (
    .clk(clk),
    .rst_n(rst_n),
    .busy(peak_busy),
    .ro_valid(ro_valid),
    .ro_kind(ro_kind),
    .ro_k(ro_k),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .neighbour_position(detection_position),
    .done(peak_done),
    .peak(peak),
    .position(peak_position),
    .noise_sum(noise_sum),
    .neighbour_magnitude(neighbour_magnitude)
  );

  logic detect_busy;
  logic result_valid;
  logic result_detected;

  trk_acq_detect u_detect (
    .clk(clk),
    .rst_n(rst_n),
    .busy(detect_busy),
    .start(peak_done),
    .peak(peak),
    .noise_sum(noise_sum),
    .threshold(cfg_acq_threshold),
    .done(result_valid),
    .detected(result_detected)
  );

  // search
  logic search_busy;
  logic report_start;
  logic report_done;
  logic [31:0] report_header;
  logic [31:0] report_peak;
  logic [31:0] report_noise;
  logic [31:0] report_lower;
  logic [31:0] report_upper;
  logic [31:0] report_period;

  trk_acq_search u_search (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .busy(search_busy),
    .cfg_acq_en(cfg_acq_en),
    .cfg_acq_shift_min(cfg_acq_shift_min),
    .cfg_acq_shift_count(cfg_acq_shift_count),
    .cfg_acq_seq_mask(cfg_acq_seq_mask),
    .cfg_acq_rate_start(cfg_acq_rate_start),
    .cfg_acq_rate_step(cfg_acq_rate_step),
    .cfg_acq_rate_count(cfg_acq_rate_count),
    .hypothesis_start(hypothesis_start),
    .sync_start(sync_start),
    .job_period(job_period),
    .sync_write(sync_wr_en),
    .acq_ready(acq_ready),
    .sync_rate(sync_rate),
    .lane_seq(lane_seq),
    .lane_shift(lane_shift),
    .result_valid(result_valid),
    .result_detected(result_detected),
    .result_peak(peak),
    .result_position(peak_position),
    .result_noise_sum(noise_sum),
    .result_neighbour(neighbour_magnitude),
    .detection_position(detection_position),
    .report_start(report_start),
    .report_done(report_done),
    .report_header(report_header),
    .report_peak(report_peak),
    .report_noise(report_noise),
    .report_lower(report_lower),
    .report_upper(report_upper),
    .report_period(report_period),
    .stat_hypotheses(stat_hypotheses),
    .stat_detections(stat_detections)
  );

  // report
  logic report_busy;

  trk_acq_report u_report (
    .clk(clk),
    .rst_n(rst_n),
    .busy(report_busy),
    .start(report_start),
    .done(report_done),
    .header(report_header),
    .peak_word(report_peak),
    .noise_word(report_noise),
    .lower_word(report_lower),
    .upper_word(report_upper),
    .period_word(report_period),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready)
  );

  assign busy = (|request_valid) | read_valid | replica_p0_en | (drain != 3'd0)
              | peak_busy | detect_busy | search_busy | report_busy;

endmodule
