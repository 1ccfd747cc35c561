// Complex multiply by C - jS with round-half-up scaling and saturation, in
// three stages. Each coefficient is split into a signed upper and an unsigned
// lower half, so the first stage holds eight half-width products and the
// second adds them with the rounding constant.
module trk_rotator_cmul
  import trk_pkg::*;
(
  input  logic clk,
  input  logic [31:0] sample,
  input  logic signed [TWIDDLE_WIDTH-1:0] cos_value,
  input  logic signed [TWIDDLE_WIDTH-1:0] sin_value,
  output logic [31:0] result
);

  localparam int LOW_BITS = TWIDDLE_WIDTH / 2;
  localparam int HIGH_BITS = TWIDDLE_WIDTH - LOW_BITS;
  localparam int HIGH_WIDTH = SAMPLE_WIDTH + HIGH_BITS;
  localparam int LOW_WIDTH = SAMPLE_WIDTH + LOW_BITS;
  localparam int SHIFT = TWIDDLE_WIDTH - 1;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + TWIDDLE_WIDTH + 1;
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;
  localparam logic signed [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [SCALED_WIDTH-1:0] SAMPLE_MAX = SCALED_WIDTH'((1 << (SAMPLE_WIDTH - 1)) - 1);
  localparam logic signed [SCALED_WIDTH-1:0] SAMPLE_MIN = -SCALED_WIDTH'(1 << (SAMPLE_WIDTH - 1));

  // operands
  logic signed [SAMPLE_WIDTH-1:0] in_i;
  logic signed [SAMPLE_WIDTH-1:0] in_q;
  logic signed [HIGH_BITS-1:0] cos_high;
  logic signed [HIGH_BITS-1:0] sin_high;
  logic signed [LOW_BITS:0] cos_low;
  logic signed [LOW_BITS:0] sin_low;

  assign in_i = sample[31:16];
  assign in_q = sample[15:0];
  assign cos_high = cos_value[TWIDDLE_WIDTH-1:LOW_BITS];
  assign sin_high = sin_value[TWIDDLE_WIDTH-1:LOW_BITS];
  assign cos_low = {1'b0, cos_value[LOW_BITS-1:0]};
  assign sin_low = {1'b0, sin_value[LOW_BITS-1:0]};

  // stage 1, half products
  logic signed [HIGH_WIDTH-1:0] i_cos_high;
  logic signed [HIGH_WIDTH-1:0] q_sin_high;
  logic signed [HIGH_WIDTH-1:0] q_cos_high;
  logic signed [HIGH_WIDTH-1:0] i_sin_high;
  logic signed [LOW_WIDTH-1:0] i_cos_low;
  logic signed [LOW_WIDTH-1:0] q_sin_low;
  logic signed [LOW_WIDTH-1:0] q_cos_low;
  logic signed [LOW_WIDTH-1:0] i_sin_low;

  always_ff @(posedge clk) begin
    i_cos_high <= in_i * cos_high;
    q_sin_high <= in_q * sin_high;
    q_cos_high <= in_q * cos_high;
    i_sin_high <= in_i * sin_high;
    i_cos_low <= in_i * cos_low;
    q_sin_low <= in_q * sin_low;
    q_cos_low <= in_q * cos_low;
    i_sin_low <= in_i * sin_low;
  end

  // stage 2, sums with rounding, keeping the bits above the scaling shift
  logic signed [SUM_WIDTH-1:0] real_sum;
  logic signed [SUM_WIDTH-1:0] imag_sum;
  logic signed [SCALED_WIDTH-1:0] real_scaled;
  logic signed [SCALED_WIDTH-1:0] imag_scaled;

  assign real_sum = (SUM_WIDTH'(i_cos_high) <<< LOW_BITS) + (SUM_WIDTH'(q_sin_high) <<< LOW_BITS)
                  + SUM_WIDTH'(i_cos_low) + SUM_WIDTH'(q_sin_low) + ROUND;
  assign imag_sum = (SUM_WIDTH'(q_cos_high) <<< LOW_BITS) - (SUM_WIDTH'(i_sin_high) <<< LOW_BITS)
                  + SUM_WIDTH'(q_cos_low) - SUM_WIDTH'(i_sin_low) + ROUND;

  always_ff @(posedge clk) begin
    real_scaled <= SCALED_WIDTH'(real_sum >>> SHIFT);
    imag_scaled <= SCALED_WIDTH'(imag_sum >>> SHIFT);
  end

  // stage 3, saturation
  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic signed [SCALED_WIDTH-1:0] value);
    if (value > SAMPLE_MAX) begin
      return SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end
    if (value < SAMPLE_MIN) begin
      return SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    result <= {saturate(real_scaled), saturate(imag_scaled)};
  end

endmodule
