// Hypothesis and rate stepping. Each hypothesis job takes the next shift and
// sequence of the search, or, after a detection, the two neighbour shifts.
// A record of every hypothesis in flight waits for its peak search result,
// which counts the hypothesis, takes a detection, or stores a neighbour's
// magnitude. The upper neighbour's result starts the detection report.
// Clearing ACQ_EN opens the clock gate through busy and clears the search.
module trk_acq_search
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

  input  logic hypothesis_start,
  input  logic sync_start,
  input  logic [31:0] job_period,
  input  logic sync_write,

  output logic acq_ready,
  output logic [31:0] sync_rate,
  output logic lane_seq,
  output logic [7:0] lane_shift,

  input  logic result_valid,
  input  logic result_detected,
  input  logic [15:0] result_peak,
  input  logic [7:0] result_position,
  input  logic [23:0] result_noise_sum,
  input  logic [15:0] result_neighbour,
  output logic [7:0] detection_position,

  output logic report_start,
  input  logic report_done,
  output logic [31:0] report_header,
  output logic [31:0] report_peak,
  output logic [31:0] report_noise,
  output logic [31:0] report_lower,
  output logic [31:0] report_upper,
  output logic [31:0] report_period,

  output logic [31:0] stat_hypotheses,
  output logic [15:0] stat_detections
);

  localparam logic [1:0] ROLE_REGULAR = 2'd0;
  localparam logic [1:0] ROLE_LOWER = 2'd1;
  localparam logic [1:0] ROLE_UPPER = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOWER_DUE,
    UPPER_DUE,
    NEIGHBOURS_RUNNING,
    REPORTING
  } detection_state_t;

  detection_state_t state;

  // enable tracking
  logic armed;
  logic clear;

  assign clear = ~cfg_acq_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= cfg_acq_en;
    end
  end

  // a change of ACQ_EN opens the clock gate for one cycle
  assign busy = armed ^ cfg_acq_en;

  // sync spectrum
  logic filling;
  logic [7:0] fill_count;
  logic spectrum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_count <= '0;
      spectrum_valid <= 1'b0;
    end else if (clear) begin
      filling <= 1'b0;
      spectrum_valid <= 1'b0;
    end else if (sync_start) begin
      filling <= 1'b1;
      fill_count <= '0;
      spectrum_valid <= 1'b0;
    end else if (sync_write && filling) begin
      fill_count <= fill_count + 8'd1;
      if (fill_count == 8'd255) begin
        filling <= 1'b0;
        spectrum_valid <= 1'b1;
      end
    end
  end

  assign acq_ready = cfg_acq_en & spectrum_valid & (|cfg_acq_seq_mask);

  // rate hypotheses
  // The offset i x RATE_STEP is kept as a running sum and sync_rate is
  // registered, so the rate registers are written while ACQ_EN is low. The
  // cycle after ACQ_EN rises brings sync_rate up to date.
  logic [5:0] rate_index;
  logic [31:0] rate_offset;
  logic [5:0] spectrum_rate;
  logic [5:0] rate_count;
  logic rate_last;

  assign rate_count = (cfg_acq_rate_count == 6'd0) ? 6'd1 : cfg_acq_rate_count;
  assign rate_last = ({1'b0, rate_index} + 7'd1) >= {1'b0, rate_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_rate <= '0;
    end else begin
      sync_rate <= cfg_acq_rate_start + rate_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_index <= '0;
      rate_offset <= '0;
      spectrum_rate <= '0;
    end else if (clear) begin
      rate_index <= '0;
      rate_offset <= '0;
    end else if (sync_start) begin
      spectrum_rate <= rate_index;
      if (rate_last) begin
        rate_index <= '0;
        rate_offset <= '0;
      end else begin
        rate_index <= rate_index + 6'd1;
        rate_offset <= rate_offset + cfg_acq_rate_step;
      end
    end
  end

  // regular search position
  logic search_seq;
  logic [7:0] search_step;
  logic regular_seq;
  logic [7:0] regular_shift;
  logic [8:0] shift_count;
  logic step_last;

  always_comb begin
    case (cfg_acq_seq_mask)
      2'b01: regular_seq = 1'b0;
      2'b10: regular_seq = 1'b1;
      default: regular_seq = search_seq;
    endcase
  end

  assign regular_shift = cfg_acq_shift_min + search_step;
  assign shift_count = (cfg_acq_shift_count == 8'd0) ? 9'd256 : {1'b0, cfg_acq_shift_count};
  assign step_last = ({1'b0, search_step} + 9'd1) >= shift_count;

  // choice of the next hypothesis
  logic [7:0] detection_shift;
  logic detection_seq;
  logic chosen_seq;
  logic [7:0] chosen_shift;
  logic [1:0] chosen_role;
  logic regular_start;

  always_comb begin
    chosen_seq = regular_seq;
    chosen_shift = regular_shift;
    chosen_role = ROLE_REGULAR;
    if (state == LOWER_DUE) begin
      chosen_seq = detection_seq;
      chosen_shift = detection_shift - 8'd1;
      chosen_role = ROLE_LOWER;
    end else if (state == UPPER_DUE) begin
      chosen_seq = detection_seq;
      chosen_shift = detection_shift + 8'd1;
      chosen_role = ROLE_UPPER;
    end
  end

  assign regular_start = hypothesis_start & (chosen_role == ROLE_REGULAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_seq <= 1'b0;
      search_step <= '0;
    end else if (clear) begin
      search_seq <= 1'b0;
      search_step <= '0;
    end else if (regular_start) begin
      if (step_last) begin
        search_step <= '0;
        search_seq <= (cfg_acq_seq_mask == 2'b11) ? ~regular_seq : regular_seq;
      end else begin
        search_step <= search_step + 8'd1;
        search_seq <= regular_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hypothesis_start) begin
      lane_seq <= chosen_seq;
      lane_shift <= chosen_shift;
    end
  end

  // records of hypotheses in flight, oldest at the read pointer
  logic write_pointer;
  logic read_pointer;
  logic [1:0] record_live;
  logic [1:0] record_resync;
  logic record_seq [2];
  logic [7:0] record_shift [2];
  logic [1:0] record_role [2];
  logic [5:0] record_rate [2];
  logic [31:0] record_period [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      record_live <= '0;
      record_resync <= '0;
    end else begin
      if (hypothesis_start) begin
        write_pointer <= ~write_pointer;
        record_live[write_pointer] <= cfg_acq_en;
        record_resync[write_pointer] <= 1'b0;
      end
      if (sync_start) begin
        record_resync <= 2'b11;
      end
      if (result_valid) begin
        read_pointer <= ~read_pointer;
      end
      if (clear) begin
        record_live <= '0;
      end
    end
  end

  // record fields, one clock gate for each record
  for (genvar record = 0; record < 2; record++) begin : g_record
    logic record_clk;
    logic [48:0] stored;

    trk_clock_gate u_cg (
      .clk(clk),
      .en(hypothesis_start & (write_pointer == 1'(record))),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= {chosen_seq, chosen_shift, chosen_role, spectrum_rate, job_period};
    end

    assign record_seq[record] = stored[48];
    assign record_shift[record] = stored[47:40];
    assign record_role[record] = stored[39:38];
    assign record_rate[record] = stored[37:32];
    assign record_period[record] = stored[31:0];
  end

  // results
  logic result_live;
  logic take_detection;
  logic lower_result;
  logic upper_result;
  logic neighbour_start;

  assign result_live = result_valid & record_live[read_pointer] & cfg_acq_en;
  assign take_detection = result_live & result_detected & (record_role[read_pointer] == ROLE_REGULAR)
                        & (state == IDLE);
  assign lower_result = result_live & (record_role[read_pointer] == ROLE_LOWER);
  assign upper_result = result_live & (record_role[read_pointer] == ROLE_UPPER);
  assign neighbour_start = hypothesis_start & (chosen_role != ROLE_REGULAR);

  // detection state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear && state != REPORTING) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_detection) begin
            state <= LOWER_DUE;
          end
        end
        LOWER_DUE: begin
          if (neighbour_start) begin
            state <= UPPER_DUE;
          end
        end
        UPPER_DUE: begin
          if (neighbour_start) begin
            state <= NEIGHBOURS_RUNNING;
          end
        end
        NEIGHBOURS_RUNNING: begin
          if (upper_result) begin
            state <= REPORTING;
          end
        end
        default: begin
          if (report_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign report_start = upper_result & (state == NEIGHBOURS_RUNNING);

  // A sync job that starts after the detecting hypothesis and before its
  // upper neighbour means the neighbours see a newer sync spectrum.
  logic detection_resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_resync <= 1'b0;
    end else if (take_detection) begin
      detection_resync <= record_resync[read_pointer];
    end else if (sync_start && (state == LOWER_DUE || state == UPPER_DUE)) begin
      detection_resync <= 1'b1;
    end
  end

  // detection fields
  logic [5:0] detection_rate;
  logic [31:0] detection_period;
  logic [15:0] detection_peak;
  logic [23:0] detection_noise_sum;
  logic [15:0] lower_magnitude;
  logic [15:0] upper_magnitude;

  logic detection_clk;
  logic lower_clk;
  logic upper_clk;

  trk_clock_gate u_cg_detection (
    .clk(clk),
    .en(take_detection),
    .scan_en(scan_en),
    .gclk(detection_clk)
  );

  always_ff @(posedge detection_clk) begin
    detection_seq <= record_seq[read_pointer];
    detection_shift <= record_shift[read_pointer];
    detection_rate <= record_rate[read_pointer];
    detection_period <= record_period[read_pointer];
    detection_position <= result_position;
    detection_peak <= result_peak;
    detection_noise_sum <= result_noise_sum;
  end

  // neighbour magnitudes
  trk_clock_gate u_cg_lower (
    .clk(clk),
    .en(lower_result),
    .scan_en(scan_en),
    .gclk(lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_magnitude <= result_neighbour;
  end

  trk_clock_gate u_cg_upper (
    .clk(clk),
    .en(upper_result),
    .scan_en(scan_en),
    .gclk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_magnitude <= result_neighbour;
  end

  assign report_header = {REPORT_DETECTION, 4'd5, detection_resync, detection_seq, detection_rate,
                          detection_shift, detection_position};
  assign report_peak = {16'h0000, detection_peak};
  assign report_noise = {8'h00, detection_noise_sum};
  assign report_lower = {16'h0000, lower_magnitude};
  assign report_upper = {16'h0000, upper_magnitude};
  assign report_period = detection_period;

  // statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_hypotheses <= '0;
      stat_detections <= '0;
    end else begin
      if (result_live) begin
        stat_hypotheses <= stat_hypotheses + 32'd1;
      end
      if (take_detection) begin
        stat_detections <= stat_detections + 16'd1;
      end
    end
  end

endmodule
