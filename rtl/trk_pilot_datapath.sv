// Sequential datapath of the pilot tracker. A dispatcher runs one task at a
// time on the state memory's port and the single multiplier: NCO answers,
// the CONTROL read that starts a scan, and the phases of one channel update
// (state read, NCO at the window, carrier loop, carrier aiding, delay loop,
// report, NCO advance, write-back). An update returns to the dispatcher
// between its phases, so an NCO answer waits for at most one phase. The
// three arctangents of an update run beside the other phases.
module trk_pilot_datapath (
  input  logic clk,
  input  logic rst_n,

  input  logic [23:0] cfg_gains,
  input  logic [15:0] cfg_aiding,
  input  logic [11:0] cfg_lock_phase,
  input  logic [15:0] cfg_lock_amplitude,
  input  logic [19:0] cfg_pullin,

  input  logic nco_req_valid,
  input  logic [3:0] nco_req_chan,
  input  logic [8:0] nco_req_period,
  output logic nco_rsp_valid,
  input  logic nco_cancel,
  input  logic [3:0] nco_cancel_chan,
  output logic [31:0] nco_phase,
  output logic [31:0] nco_freq,
  output logic [31:0] nco_rate,
  output logic [15:0] nco_tau,

  input  logic coast_valid,
  input  logic [3:0] coast_chan,
  input  logic [31:0] coast_period,
  output logic coast_ready,

  input  logic job_pending,
  input  logic [3:0] job_chan,
  output logic job_taken,
  output logic scan_start,

  input  logic update_pending,
  input  logic [3:0] update_chan,
  input  logic [31:0] update_period,
  input  logic signed [21:0] sum_u_i,
  input  logic signed [21:0] sum_u_q,
  input  logic signed [21:0] sum_v_i,
  input  logic signed [21:0] sum_v_q,
  input  logic [5:0] count_u,
  input  logic [5:0] count_v,
  output logic update_taken,

  input  logic write_pending,
  input  logic [3:0] write_chan,
  input  logic host_write_presented,
  input  logic [3:0] host_write_chan,
  output logic [15:0] in_flight,

  input  logic pullin_valid,
  input  logic [3:0] pullin_chan,
  input  logic [4:0] pullin_count,
  output logic pullin_step,
  output logic pullin_end,

  output logic port_en,
  output logic port_we,
  output logic [7:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic [31:0] port_rdata,

  output logic report_start,
  input  logic report_busy,
  output logic [31:0] report_header,
  output logic [31:0] report_timing,
  output logic [31:0] report_doppler,
  output logic [31:0] report_cycles,
  output logic [31:0] report_phase,
  output logic [31:0] report_amplitude,

  output logic track_busy,
  output logic busy
);

  // channel state words
  localparam logic [3:0] WORD_CONTROL = 4'd0;
  localparam logic [3:0] WORD_PHASE = 4'd1;
  localparam logic [3:0] WORD_CYCLES = 4'd2;
  localparam logic [3:0] WORD_FREQ = 4'd3;
  localparam logic [3:0] WORD_RATE = 4'd4;
  localparam logic [3:0] WORD_TIMING = 4'd5;
  localparam logic [3:0] WORD_REF_PERIOD = 4'd6;
  localparam logic [3:0] WORD_DLL_RATE = 4'd7;
  localparam logic [3:0] WORD_PREVIOUS = 4'd8;
  localparam logic [3:0] WORD_LOCK = 4'd9;
  localparam logic [3:0] WORD_AMPLITUDE = 4'd10;

  // frequency discriminator scales, 2^24 / (288 D)
  localparam logic [17:0] SCALE_1 = 18'd58254;
  localparam logic [17:0] SCALE_2 = 18'd29127;
  localparam logic [17:0] SCALE_16 = 18'd3641;

  // ------------------------------------------------------------------
  // register fields, a field of 0 selecting its default
  function automatic logic [3:0] or_default(input logic [3:0] field, input logic [3:0] default_value);
    or_default = (field == 4'd0) ? default_value : field;
  endfunction

  logic [3:0] gain_kp;
  logic [3:0] gain_ki;
  logic [3:0] gain_kf;
  logic [3:0] gain_kfp;
  logic [3:0] gain_kd;
  logic [3:0] gain_kdi;
  logic [15:0] aiding;
  logic [15:0] lock_phase;
  logic [3:0] lock_updates;
  logic [15:0] lock_amplitude;
  logic [15:0] pullin_bound;
  logic [4:0] pullin_limit;

  assign gain_kp = or_default(cfg_gains[3:0], 4'd1);
  assign gain_ki = or_default(cfg_gains[7:4], 4'd3);
  assign gain_kf = or_default(cfg_gains[11:8], 4'd2);
  assign gain_kfp = or_default(cfg_gains[15:12], 4'd1);
  assign gain_kd = or_default(cfg_gains[19:16], 4'd2);
  assign gain_kdi = cfg_gains[23:20];
  assign aiding = cfg_aiding;
  assign lock_phase = {(cfg_lock_phase[7:0] == 8'd0) ? 8'd32 : cfg_lock_phase[7:0], 8'd0};
  assign lock_updates = or_default(cfg_lock_phase[11:8], 4'd4);
  assign lock_amplitude = cfg_lock_amplitude;
  assign pullin_bound = (cfg_pullin[15:0] == 16'd0) ? 16'd922 : cfg_pullin[15:0];
  assign pullin_limit = (cfg_pullin[19:16] == 4'd0) ? 5'd16 : {1'b0, cfg_pullin[19:16]};

  // ------------------------------------------------------------------
  // dispatcher
  typedef enum logic [3:0] {
    S_IDLE,
    S_NCO_READ,
    S_EXTRAPOLATE,
    S_JOB,
    S_READ,
    S_LOOP,
    S_AID,
    S_DLL,
    S_WRITE
  } state_t;

  typedef enum logic [2:0] {
    P_NOW,
    P_LOOP,
    P_AID,
    P_DLL,
    P_REPORT,
    P_ADVANCE,
    P_WRITE
  } phase_t;

  state_t state;
  phase_t phase;
  logic [4:0] step;
  logic update_active;
  logic to_nco;

  // update context
  logic [3:0] chan;
  logic [31:0] period;
  logic from_job;
  logic pull;
  logic pilots;

  // arctangent progress: 0 idle, 1 to 3 on Z, U, V, 4 all done
  logic [2:0] atan_stage;

  // NCO request context
  logic [3:0] nco_chan;
  logic [8:0] nco_period;

  logic nco_free;
  logic coast_free;
  logic pilots_now;
  logic phase_ready;

  assign nco_free = nco_req_valid & ~nco_rsp_valid & ~in_flight[nco_req_chan]
                  & ~(write_pending & (write_chan == nco_req_chan))
                  & ~(host_write_presented & (host_write_chan == nco_req_chan));
  assign coast_free = coast_valid & ~coast_ready & ~update_pending & ~in_flight[coast_chan]
                    & ~(write_pending & (write_chan == coast_chan))
                    & ~(host_write_presented & (host_write_chan == coast_chan));

  always_comb begin
    case (phase)
      P_LOOP: phase_ready = (atan_stage >= 3'd2);
      P_DLL: phase_ready = ~pilots | (atan_stage == 3'd4);
      P_ADVANCE: phase_ready = ~report_busy & ~report_start;
      default: phase_ready = 1'b1;
    endcase
  end

  // ------------------------------------------------------------------
  // arithmetic units
  logic signed [17:0] mult_a;
  logic signed [17:0] mult_b;
  logic signed [35:0] product;

  trk_pilot_mult u_mult (
    .clk(clk),
    .a(mult_a),
    .b(mult_b),
    .product(product)
  );

  logic signed [39:0] round_value;
  logic [4:0] round_shift;
  logic round_negate;
  logic signed [39:0] rounded;

  trk_pilot_round u_round (
    .clk(clk),
    .value(round_value),
    .shift(round_shift),
    .negate(round_negate),
    .result(rounded)
  );

  logic atan_start;
  logic signed [21:0] atan_x;
  logic signed [21:0] atan_y;
  logic atan_busy;
  logic atan_done;
  logic signed [15:0] atan_angle;
  logic [23:0] atan_magnitude;

  trk_pilot_atan u_atan (
    .clk(clk),
    .rst_n(rst_n),
    .start(atan_start),
    .x_in(atan_x),
    .y_in(atan_y),
    .busy(atan_busy),
    .done(atan_done),
    .angle(atan_angle),
    .magnitude(atan_magnitude)
  );

  // ------------------------------------------------------------------
  // state words of the update
  logic [31:0] control;
  logic [31:0] rate;
  logic [24:0] timing;
  logic [31:0] dll_rate;
  logic [31:0] previous;
  logic [5:0] lock;

  // NCO of the update: 64-bit phase and frequency
  logic [31:0] phase_low;
  logic [31:0] phase_high;
  logic [31:0] freq;

  // extrapolation: N of the update and of the NCO answer, and T(N)
  logic signed [17:0] update_n;
  logic signed [17:0] nco_n;
  logic signed [17:0] ext_n;
  logic [33:0] ext_t;

  // carrier loop
  logic signed [15:0] a_phi;
  logic [23:0] amplitude;
  logic signed [15:0] e_tau;
  logic signed [15:0] a_f;
  logic f_valid;
  logic [1:0] f_gap;
  logic [17:0] f_scale;
  logic timing_free;
  logic signed [23:0] dfreq;
  logic signed [15:0] prev_phase;
  logic [3:0] lock_count;
  logic locked;
  logic converged;
  logic dropped;

  // carrier aiding
  logic signed [39:0] aid_sum;
  logic signed [27:0] aid;

  assign aid = 28'(aid_sum);

  // delay loop
  logic signed [17:0] dtau;
  logic signed [31:0] timing_report;
  logic signed [27:0] timing_sum;
  logic [24:0] timing_new;
  logic signed [1:0] wrap;
  logic signed [11:0] dt;
  logic [31:0] ref_next;
  logic [7:0] offset_new;

  // ------------------------------------------------------------------
  // helpers
  logic [8:0] frame_len;
  logic [7:0] offset;
  logic [4:0] gap;
  logic [5:0] pilot_count;
  logic [8:0] period_low;
  logic signed [8:0] delta;
  logic signed [17:0] n_window;

  assign frame_len = (control[23:16] == 8'd0) ? 9'd256 : {1'b0, control[23:16]};
  assign offset = control[31:24];
  assign gap = pull ? 5'd1 : 5'd16;
  assign pilot_count = count_u + count_v;
  // N = 288 signed(p - REF_PERIOD, 9), as REF_PERIOD comes from the port
  assign period_low = (state == S_NCO_READ) ? nco_period : period[8:0];
  assign delta = $signed(period_low - port_rdata[8:0]);
  assign n_window = (18'(delta) <<< 8) + (18'(delta) <<< 5);

  // ------------------------------------------------------------------
  // phase and frequency accumulators
  logic phase_add;
  logic [1:0] phase_shift;
  logic phase_from_round;
  logic freq_add;
  logic freq_from_dfreq;
  logic freq_shift;

  logic signed [63:0] product_wide;
  logic [63:0] phase_addend;
  logic [31:0] freq_addend;
  logic [63:0] phase_base;
  logic [63:0] phase_sum;
  logic [31:0] freq_base;
  logic nco_target;

  assign product_wide = 64'(product);

  always_comb begin
    if (phase_from_round) begin
      phase_addend = 64'(rounded);
    end else begin
      case (phase_shift)
        2'd1: phase_addend = product_wide <<< 16;
        2'd2: phase_addend = product_wide <<< 32;
        default: phase_addend = product_wide;
      endcase
    end
  end

  always_comb begin
    if (freq_from_dfreq) begin
      freq_addend = 32'(dfreq);
    end else if (freq_shift) begin
      freq_addend = {product[15:0], 16'd0};
    end else begin
      freq_addend = product[31:0];
    end
  end

  assign nco_target = (state == S_EXTRAPOLATE) & to_nco;
  assign phase_base = nco_target ? {32'd0, nco_phase} : {phase_high, phase_low};
  assign phase_sum = phase_base + phase_addend;
  assign freq_base = nco_target ? nco_freq : freq;

  // ------------------------------------------------------------------
  // sequence
  logic read_control;
  logic [3:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      phase <= P_NOW;
      step <= '0;
      update_active <= 1'b0;
      to_nco <= 1'b0;
      in_flight <= '0;
      nco_rsp_valid <= 1'b0;
      coast_ready <= 1'b0;
      update_taken <= 1'b0;
      report_start <= 1'b0;
      pullin_step <= 1'b0;
      pullin_end <= 1'b0;
      atan_stage <= '0;
      chan <= '0;
      period <= '0;
      from_job <= 1'b0;
      pull <= 1'b0;
      pilots <= 1'b0;
      nco_chan <= '0;
      nco_period <= '0;
    end else begin
      nco_rsp_valid <= 1'b0;
      coast_ready <= 1'b0;
      update_taken <= 1'b0;
      report_start <= 1'b0;
      pullin_step <= 1'b0;
      pullin_end <= 1'b0;
      step <= step + 5'd1;

      // an answer whose job the sequencer dropped
      if (nco_cancel) begin
        in_flight[nco_cancel_chan] <= 1'b0;
      end

      // arctangents of Z, U and V in turn
      if (atan_done && atan_stage != 3'd0 && atan_stage != 3'd4) begin
        atan_stage <= atan_stage + 3'd1;
      end

      case (state)
        S_IDLE: begin
          step <= '0;
          if (nco_free) begin
            state <= S_NCO_READ;
            nco_chan <= nco_req_chan;
            nco_period <= nco_req_period;
            in_flight[nco_req_chan] <= 1'b1;
          end else if (job_pending) begin
            state <= S_JOB;
          end else if (update_active && phase_ready) begin
            case (phase)
              P_LOOP: state <= S_LOOP;
              P_AID: state <= S_AID;
              P_DLL: state <= S_DLL;
              P_REPORT: begin
                report_start <= 1'b1;
                phase <= P_ADVANCE;
              end
              P_ADVANCE: begin
                state <= S_EXTRAPOLATE;
                to_nco <= 1'b0;
              end
              P_WRITE: state <= S_WRITE;
              default: begin
                state <= S_EXTRAPOLATE;
                to_nco <= 1'b0;
              end
            endcase
          end else if (!update_active && update_pending && !update_taken && !atan_busy) begin
            state <= S_READ;
            update_active <= 1'b1;
            update_taken <= 1'b1;
            chan <= update_chan;
            period <= update_period;
            from_job <= 1'b1;
          end else if (!update_active && coast_free) begin
            state <= S_READ;
            update_active <= 1'b1;
            coast_ready <= 1'b1;
            chan <= coast_chan;
            period <= coast_period;
            from_job <= 1'b0;
            in_flight[coast_chan] <= 1'b1;
          end
        end

        S_NCO_READ: begin
          if (step == 5'd9) begin
            state <= S_EXTRAPOLATE;
            to_nco <= 1'b1;
            step <= '0;
          end
        end

        S_EXTRAPOLATE: begin
          if (step == 5'd12) begin
            state <= S_IDLE;
            if (to_nco) begin
              nco_rsp_valid <= 1'b1;
            end else if (phase == P_ADVANCE) begin
              phase <= P_WRITE;
            end else begin
              phase <= pilots ? P_LOOP : P_AID;
            end
          end
        end

        S_JOB: begin
          if (step == 5'd5) begin
            state <= S_IDLE;
          end
        end

        S_READ: begin
          if (step == 5'd15) begin
            state <= S_IDLE;
            if (!control[0]) begin
              update_active <= 1'b0;
              in_flight[chan] <= 1'b0;
            end else begin
              phase <= P_NOW;
              pull <= from_job & pullin_valid & (pullin_chan == chan);
              pilots <= pilots_now;
              if (pilots_now) begin
                atan_stage <= 3'd1;
              end
            end
          end
        end

        S_LOOP: begin
          if (step == 5'd11) begin
            state <= S_IDLE;
            phase <= P_AID;
          end
        end

        S_AID: begin
          if (step == 5'd8) begin
            state <= S_IDLE;
            phase <= P_DLL;
          end
        end

        S_DLL: begin
          if (step == 5'd9) begin
            state <= S_IDLE;
            phase <= P_REPORT;
          end
        end

        S_WRITE: begin
          if (step == 5'd10) begin
            state <= S_IDLE;
            update_active <= 1'b0;
            atan_stage <= '0;
            in_flight[chan] <= 1'b0;
            pullin_step <= pull;
            pullin_end <= converged | dropped;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // the scan takes CONTROL from the port in the cycle it arrives
  assign scan_start = (state == S_JOB) && (step == 5'd5);
  assign job_taken = scan_start;

  // arctangent inputs
  // a channel that waits for its pull-in only coasts
  assign pilots_now = from_job & (pilot_count != 6'd0) & ~(control[1] & ~(pullin_valid & (pullin_chan == chan)));
  assign atan_start = (state == S_READ && step == 5'd15 && control[0] && pilots_now)
                    | (atan_done && (atan_stage == 3'd1 || atan_stage == 3'd2));

  always_comb begin
    case (atan_stage)
      3'd1: begin
        atan_x = sum_u_i;
        atan_y = sum_u_q;
      end
      3'd2: begin
        atan_x = sum_v_i;
        atan_y = sum_v_q;
      end
      default: begin
        atan_x = sum_u_i + sum_v_i;
        atan_y = sum_u_q + sum_v_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (atan_done) begin
      case (atan_stage)
        3'd1: begin
          a_phi <= atan_angle;
          amplitude <= atan_magnitude;
        end
        3'd2: e_tau <= atan_angle;
        // no timing error unless both halves of the band hold pilots
        default: e_tau <= ((count_u != 6'd0) && (count_v != 6'd0)) ? e_tau - atan_angle : 16'sd0;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // state memory port
  always_comb begin
    port_en = 1'b0;
    port_we = 1'b0;
    read_word = WORD_CONTROL;
    port_wdata = '0;
    read_control = 1'b0;
    case (state)
      S_NCO_READ: begin
        port_en = (step <= 5'd4);
        case (step)
          5'd0: read_word = WORD_REF_PERIOD;
          5'd1: read_word = WORD_PHASE;
          5'd2: read_word = WORD_FREQ;
          5'd3: read_word = WORD_TIMING;
          default: read_word = WORD_RATE;
        endcase
      end
      S_JOB: begin
        port_en = (step == 5'd0);
        read_control = 1'b1;
      end
      S_READ: begin
        port_en = (step <= 5'd9);
        case (step)
          5'd0: read_word = WORD_CONTROL;
          5'd1: read_word = WORD_REF_PERIOD;
          5'd2: read_word = WORD_PHASE;
          5'd3: read_word = WORD_CYCLES;
          5'd4: read_word = WORD_FREQ;
          5'd5: read_word = WORD_RATE;
          5'd6: read_word = WORD_TIMING;
          5'd7: read_word = WORD_DLL_RATE;
          5'd8: read_word = WORD_PREVIOUS;
          default: read_word = WORD_LOCK;
        endcase
      end
      S_WRITE: begin
        port_we = 1'b1;
        port_en = (step <= 5'd8) | ((step == 5'd9) & pilots);
        case (step)
          5'd0: begin
            read_word = WORD_CONTROL;
            port_wdata = {offset_new, control[23:2], control[1] & ~converged & ~dropped,
                          control[0] & ~dropped};
          end
          5'd1: begin
            read_word = WORD_PHASE;
            port_wdata = phase_low;
          end
          5'd2: begin
            read_word = WORD_CYCLES;
            port_wdata = phase_high;
          end
          5'd3: begin
            read_word = WORD_FREQ;
            port_wdata = freq;
          end
          5'd4: begin
            read_word = WORD_TIMING;
            port_wdata = {7'd0, timing_new};
          end
          5'd5: begin
            read_word = WORD_REF_PERIOD;
            port_wdata = ref_next;
          end
          5'd6: begin
            read_word = WORD_DLL_RATE;
            port_wdata = dll_rate;
          end
          5'd7: begin
            read_word = WORD_PREVIOUS;
            port_wdata = pilots ? {prev_phase, period[15:0]} : previous;
          end
          5'd8: begin
            read_word = WORD_LOCK;
            port_wdata = pilots ? {26'd0, 1'b1, locked, lock_count} : {26'd0, lock};
          end
          default: begin
            read_word = WORD_AMPLITUDE;
            port_wdata = {2'b00, pilot_count, amplitude};
          end
        endcase
      end
      default: begin
        port_en = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (state == S_NCO_READ) begin
      port_addr = {nco_chan, read_word};
    end else if (read_control) begin
      port_addr = {job_chan, WORD_CONTROL};
    end else begin
      port_addr = {chan, read_word};
    end
  end

  // ------------------------------------------------------------------
  // read data, registered in the cycle five steps after its request
  always_ff @(posedge clk) begin
    if (state == S_READ) begin
      case (step)
        5'd5: control <= port_rdata;
        5'd6: update_n <= n_window;
        5'd10: rate <= port_rdata;
        5'd11: timing <= port_rdata[24:0];
        5'd12: dll_rate <= port_rdata;
        5'd13: previous <= port_rdata;
        5'd14: lock <= port_rdata[5:0];
        default: begin
        end
      endcase
    end
    if (state == S_NCO_READ) begin
      case (step)
        5'd5: nco_n <= n_window;
        5'd8: nco_tau <= port_rdata[15:0];
        default: begin
        end
      endcase
    end
    if (state == S_DLL && step == 5'd4) begin
      dll_rate <= 32'(dll_rate_limited);
    end
    if (state == S_DLL && step == 5'd8) begin
      update_n <= (pull ? 18'sd288 : 18'sd4608) + 18'(dt);
    end
    if (state == S_EXTRAPOLATE && step == 5'd3) begin
      ext_t <= product[34:1];
    end
  end

  // accumulators, loaded by the reads and stepped by the adds
  always_ff @(posedge clk) begin
    if (state == S_READ && step == 5'd7) begin
      phase_low <= port_rdata;
    end else if (phase_add && !nco_target) begin
      phase_low <= phase_sum[31:0];
    end

    if (state == S_READ && step == 5'd8) begin
      phase_high <= port_rdata;
    end else if (phase_add && !nco_target) begin
      phase_high <= phase_sum[63:32];
    end

    if (state == S_READ && step == 5'd9) begin
      freq <= port_rdata;
    end else if (freq_add && !nco_target) begin
      freq <= freq_base + freq_addend;
    end

    if (state == S_NCO_READ && step == 5'd6) begin
      nco_phase <= port_rdata;
    end else if (phase_add && nco_target) begin
      nco_phase <= phase_sum[31:0];
    end

    if (state == S_NCO_READ && step == 5'd7) begin
      nco_freq <= port_rdata;
    end else if (freq_add && nco_target) begin
      nco_freq <= freq_base + freq_addend;
    end
  end

  // ------------------------------------------------------------------
  // multiplier, rounding and adder controls by step
  logic [31:0] ext_freq;
  logic [31:0] ext_rate;

  // an NCO answer may run between the phases of an update, so each keeps its own N
  assign ext_n = to_nco ? nco_n : update_n;
  assign ext_freq = to_nco ? nco_freq : freq;
  // RATE is the NCO answer's last read, so the port register holds it until the answer
  assign nco_rate = port_rdata;
  assign ext_rate = to_nco ? port_rdata : rate;

  always_comb begin
    mult_a = '0;
    mult_b = '0;
    round_value = '0;
    round_shift = '0;
    round_negate = 1'b0;
    phase_add = 1'b0;
    phase_shift = 2'd0;
    phase_from_round = 1'b0;
    freq_add = 1'b0;
    freq_from_dfreq = 1'b0;
    freq_shift = 1'b0;
    case (state)
      S_EXTRAPOLATE: begin
        case (step)
          5'd0: begin
            mult_a = ext_n;
            mult_b = ext_n - 18'sd1;
          end
          5'd1: begin
            mult_a = ext_n;
            mult_b = $signed({2'b00, ext_freq[15:0]});
          end
          5'd2: begin
            mult_a = ext_n;
            mult_b = 18'($signed(ext_freq[31:16]));
          end
          5'd3: begin
            mult_a = ext_n;
            mult_b = $signed({2'b00, ext_rate[15:0]});
          end
          5'd4: begin
            mult_a = ext_n;
            mult_b = 18'($signed(ext_rate[31:16]));
            phase_add = 1'b1;
          end
          5'd5: begin
            mult_a = $signed({2'b00, ext_t[15:0]});
            mult_b = $signed({2'b00, ext_rate[15:0]});
            phase_add = 1'b1;
            phase_shift = 2'd1;
          end
          5'd6: begin
            mult_a = $signed({2'b00, ext_t[15:0]});
            mult_b = 18'($signed(ext_rate[31:16]));
            freq_add = 1'b1;
          end
          5'd7: begin
            mult_a = $signed(ext_t[33:16]);
            mult_b = $signed({2'b00, ext_rate[15:0]});
            freq_add = 1'b1;
            freq_shift = 1'b1;
          end
          5'd8: begin
            mult_a = $signed(ext_t[33:16]);
            mult_b = 18'($signed(ext_rate[31:16]));
            phase_add = 1'b1;
          end
          5'd9: begin
            phase_add = 1'b1;
            phase_shift = 2'd1;
          end
          5'd10: begin
            phase_add = 1'b1;
            phase_shift = 2'd1;
          end
          5'd11: begin
            phase_add = 1'b1;
            phase_shift = 2'd2;
          end
          default: begin
          end
        endcase
      end

      S_LOOP: begin
        case (step)
          5'd1: begin
            mult_a = 18'(a_phi);
            mult_b = SCALE_16;
          end
          5'd2: begin
            mult_a = 18'(a_f);
            mult_b = f_scale;
          end
          5'd4: begin
            round_value = 40'(product);
            round_shift = 5'd8 + {1'b0, gain_ki};
          end
          5'd5: begin
            round_value = 40'(product);
            round_shift = 5'd8 + {1'b0, pull ? gain_kfp : gain_kf};
          end
          5'd6: begin
            round_value = 40'(a_phi) <<< 16;
            round_shift = {1'b0, gain_kp};
          end
          5'd7: begin
            round_value = 40'(a_phi);
            round_shift = {1'b0, gain_kp};
          end
          5'd8: begin
            round_value = 40'(dfreq);
            round_shift = 5'd9;
            phase_add = ~pull;
            phase_from_round = 1'b1;
            freq_add = 1'b1;
            freq_from_dfreq = 1'b1;
          end
          default: begin
          end
        endcase
      end

      S_AID: begin
        case (step)
          5'd0: begin
            mult_a = 18'($signed(freq[31:16]));
            mult_b = $signed({2'b00, aiding});
          end
          5'd1: begin
            mult_a = $signed({2'b00, freq[15:0]});
            mult_b = $signed({2'b00, aiding});
          end
          5'd6: begin
            round_value = aid_sum;
            round_shift = pull ? 5'd17 : 5'd13;
            round_negate = 1'b1;
          end
          default: begin
          end
        endcase
      end

      S_DLL: begin
        case (step)
          5'd1: begin
            round_value = pilots ? (40'(e_tau) <<< 1) : 40'sd0;
            round_shift = {1'b0, gain_kd};
            round_negate = 1'b1;
          end
          5'd2: begin
            round_value = pilots ? (40'(e_tau) <<< 1) : 40'sd0;
            round_shift = {1'b0, gain_kdi};
            round_negate = 1'b1;
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // carrier loop
  logic [15:0] gap_previous;
  logic [15:0] a_phi_abs;
  logic [15:0] a_f_abs;
  logic signed [23:0] dfreq_frequency;
  logic lock_good;

  assign gap_previous = period[15:0] - previous[15:0];
  assign f_scale = f_gap[0] ? SCALE_1 : (f_gap[1] ? SCALE_2 : SCALE_16);
  assign a_phi_abs = (a_phi < 0) ? 16'(-a_phi) : 16'(a_phi);
  assign a_f_abs = (a_f < 0) ? 16'(-a_f) : 16'(a_f);
  assign dfreq_frequency = f_valid ? 24'(rounded) : 24'sd0;
  assign lock_good = (a_phi_abs < lock_phase) && (amplitude[23:8] >= lock_amplitude);

  always_ff @(posedge clk) begin
    if (state == S_READ && step == 5'd15) begin
      timing_free <= 1'b0;
      converged <= 1'b0;
    end

    if (state == S_LOOP) begin
      case (step)
        5'd0: begin
          a_f <= a_phi - $signed(previous[31:16]);
          f_valid <= lock[5] & ((gap_previous == 16'd1) | (gap_previous == 16'd2) | (gap_previous == 16'd16));
          f_gap <= {gap_previous == 16'd2, gap_previous == 16'd1};
          timing_free <= ~pull & lock[5] & (gap_previous >= 16'd8);
        end
        5'd6: begin
          dfreq <= pull ? 24'sd0 : 24'(rounded);
        end
        5'd7: begin
          dfreq <= dfreq + dfreq_frequency;
        end
        5'd9: begin
          prev_phase <= a_phi - (pull ? 16'sd0 : rounded[15:0]);
        end
        5'd10: begin
          prev_phase <= prev_phase - rounded[15:0];
          converged <= pull & f_valid & (a_f_abs < pullin_bound);
          if (pull || !lock_good) begin
            lock_count <= '0;
            locked <= 1'b0;
          end else begin
            lock_count <= (lock[3:0] == 4'd15) ? 4'd15 : lock[3:0] + 4'd1;
            locked <= lock[4] | (lock[3:0] + 5'd1 >= {1'b0, lock_updates});
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // carrier aiding: aid = round(-9 G ((f A) >> 16), 17)
  logic signed [39:0] aid_addend;

  assign aid_addend = (step == 5'd4) ? 40'(product >>> 16) : (aid_sum <<< 3);

  always_ff @(posedge clk) begin
    if (state == S_AID) begin
      case (step)
        5'd3: aid_sum <= 40'(product);
        5'd4: aid_sum <= aid_sum + aid_addend;
        5'd5: aid_sum <= aid_sum + aid_addend;
        5'd8: aid_sum <= rounded;
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // delay loop, with the integer timing handled in the upper 12 bits
  logic signed [11:0] t_unwrapped;
  logic signed [11:0] t_change;
  logic [8:0] t_wrapped;
  logic [8:0] t_now;
  logic signed [9:0] t_floor;
  logic signed [32:0] dll_rate_sum;
  logic signed [20:0] dll_rate_limited;
  logic signed [27:0] timing_addend;
  logic [7:0] offset_down;
  logic [7:0] offset_up;

  assign t_now = timing[24:16];
  // tau is signed, so T >> 16 is t - 1 when tau is negative
  assign t_floor = $signed({1'b0, t_now}) - 10'(timing[15]);
  assign timing_report = 32'($signed({t_floor, timing[15:0]})) + 32'(dtau);
  // t_u = (T_u + 2^15) >> 16, the integer timing nearest T_u
  assign t_unwrapped = timing_sum[27:16] + 12'(timing_sum[15]);
  assign t_change = t_unwrapped - 12'($signed({1'b0, t_now}));
  assign t_wrapped = 9'(t_unwrapped + ((t_unwrapped < 0) ? 12'sd288 : -12'sd288));
  assign dll_rate_sum = 33'($signed(dll_rate)) + ((gain_kdi != 4'd0) ? 33'(rounded) : 33'sd0);
  assign timing_addend = (step == 5'd5) ? aid : 28'(timing_report);
  assign offset_down = (offset == 8'd0) ? 8'(frame_len - 9'd1) : offset - 8'd1;
  assign offset_up = ({1'b0, offset} + 9'd1 >= frame_len) ? 8'd0 : offset + 8'd1;
  assign ref_next = period + 32'(gap) + 32'(wrap);

  always_comb begin
    if (dll_rate_sum > 33'sd1048575) begin
      dll_rate_limited = 21'sd1048575;
    end else if (dll_rate_sum < -33'sd1048576) begin
      dll_rate_limited = -21'sd1048576;
    end else begin
      dll_rate_limited = dll_rate_sum[20:0];
    end
  end

  always_comb begin
    if (wrap == 2'sd1) begin
      offset_new = offset_down;
    end else if (wrap == -2'sd1) begin
      offset_new = offset_up;
    end else begin
      offset_new = offset;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_DLL) begin
      case (step)
        5'd3: dtau <= 18'(rounded);
        5'd4: begin
          timing_sum <= 28'(dll_rate_limited);
        end
        5'd5: timing_sum <= timing_sum + timing_addend;
        5'd6: timing_sum <= timing_sum + timing_addend;
        5'd7: begin
          if (!timing_free) begin
            wrap <= 2'sd0;
            dt <= 12'sd0;
            if (t_change < 0) begin
              timing_new <= {t_now, 16'h8000};
            end else if (t_change > 0) begin
              timing_new <= {t_now, 16'h7fff};
            end else begin
              timing_new <= {t_now, timing_sum[15:0]};
            end
          end else begin
            dt <= t_change;
            wrap <= 2'sd0;
            timing_new <= {t_unwrapped[8:0], timing_sum[15:0]};
            if (t_unwrapped < 0) begin
              wrap <= -2'sd1;
              timing_new <= {t_wrapped, timing_sum[15:0]};
            end else if (t_unwrapped >= 12'sd288) begin
              wrap <= 2'sd1;
              timing_new <= {t_wrapped, timing_sum[15:0]};
            end
          end
        end
        5'd8: begin
          dropped <= pull & ~converged & (pullin_count + 5'd1 >= pullin_limit);
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // report
  assign report_header = {4'd1, 4'd5, chan, dropped, pull, pilots ? locked : lock[4], ~pilots, period[15:0]};
  assign report_timing = timing_report;
  assign report_doppler = freq;
  assign report_cycles = phase_high;
  assign report_phase = phase_low;
  assign report_amplitude = pilots ? {2'b00, pilot_count, amplitude} : 32'd0;

  // TRACK fields in use, from the first gain of an update to its pull-in limit
  assign track_busy = ((state == S_LOOP) & (step >= 5'd4))
                    | ((phase == P_AID) & (pilots | (state == S_AID)))
                    | ((phase == P_DLL) & ~((state == S_DLL) & (step > 5'd8)));

  assign busy = (state != S_IDLE) | update_active | nco_rsp_valid | coast_ready | job_taken
              | scan_start | update_taken | report_start | pullin_step | pullin_end | atan_busy
              | nco_free | (job_pending & ~job_taken) | (update_pending & ~update_taken);

  // the carrier loop starts with the prompt's arctangent done
  assert property (@(posedge clk) (state == S_LOOP) |-> (atan_stage >= 3'd2));

endmodule
