// Rotator lane: carrier accumulators, phasor index, phasor table and complex multiply
module trk_rotator_lane
  import trk_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic load,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_freq,
  input  logic [31:0] rate,
  input  logic skip,
  input  logic [31:0] skip_offset,
  input  logic step,

  input  logic [31:0] read_data,

  input  logic ramp_index_select,
  input  logic [6:0] ramp_k,
  input  logic signed [16:0] ramp_neg_tau,
  input  logic [23:0] ramp_base,
  input  logic ramp_data_select,
  input  logic [31:0] ramp_data,

  output logic [31:0] result
);

  // carrier accumulators
  logic [31:0] phase;
  logic [31:0] freq;
  logic [31:0] skip_phase;
  logic [31:0] skip_freq;

  // skip 128 samples, phi + 128 f + 8,128 r (the offset) and f + 128 r
  assign skip_phase = phase + (freq << 7) + skip_offset;
  assign skip_freq = freq + (rate << 7);

  logic accumulator_clk;

  trk_clock_gate u_cg_accumulator (
    .clk(clk),
    .en(load | skip | step),
    .scan_en(scan_en),
    .gclk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (load) begin
      phase <= load_phase;
      freq <= load_freq;
    end else if (skip) begin
      phase <= skip_phase;
      freq <= skip_freq;
    end else begin
      phase <= phase + freq;
      freq <= freq + rate;
    end
  end

  // phasor index, p = (phase + 2^21) >> 22
  logic [9:0] carrier_index;

  assign carrier_index = phase[31:22] + {9'd0, phase[21]};

  // The ramp turns by C(p) + jS(p), which is C(-p) - jS(-p), so the lane
  // looks up -p. With the ramp base holding 2^13 - 1, bits 23:14 of the sum
  // below equal -p modulo 1,024 exactly, ties included.
  logic [23:0] ramp_terms [7];
  logic [23:0] ramp_sum;
  logic [9:0] ramp_index;

  // the product k (-tau) is summed with the base as one tree
  always_comb begin
    for (int b = 0; b < 7; b++) begin
      ramp_terms[b] = ramp_k[b] ? 24'(ramp_neg_tau) << b : 24'd0;
    end
  end

  assign ramp_sum = ramp_base + ramp_terms[0] + ramp_terms[1] + ramp_terms[2] + ramp_terms[3]
                  + ramp_terms[4] + ramp_terms[5] + ramp_terms[6];
  assign ramp_index = 10'(ramp_sum >> 14);

  logic [9:0] index;

  always_ff @(posedge clk) begin
    index <= ramp_index_select ? ramp_index : carrier_index;
  end

  // phasor
  logic signed [TWIDDLE_WIDTH-1:0] cos_table;
  logic signed [TWIDDLE_WIDTH-1:0] sin_table;
  logic signed [TWIDDLE_WIDTH-1:0] cos_value;
  logic signed [TWIDDLE_WIDTH-1:0] sin_value;

  trk_phasor_rom u_phasor (
    .p(index),
    .cos_p(cos_table),
    .sin_p(sin_table)
  );

  always_ff @(posedge clk) begin
    cos_value <= cos_table;
    sin_value <= sin_table;
  end

  // sample, from the symbol buffer or a delayed bin
  logic [31:0] ramp_delay;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    ramp_delay <= ramp_data;
    sample <= ramp_data_select ? ramp_delay : read_data;
  end

  trk_rotator_cmul u_cmul (
    .clk(clk),
    .sample(sample),
    .cos_value(cos_value),
    .sin_value(sin_value),
    .result(result)
  );

endmodule
