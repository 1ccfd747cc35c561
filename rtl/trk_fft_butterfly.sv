// Butterfly datapath of the transform engine, four cycles from operands to results
module trk_fft_butterfly
  import trk_pkg::*;
(
  input  logic clk,

  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [6:0] twiddle_index,
  input  logic inverse,

  output logic [31:0] top,
  output logic [31:0] bottom
);

  // The twiddle is split into an unsigned low part and a signed high part so
  // that each multiply of the first product stage is only 17 by about 9 bits.
  localparam int TW = TWIDDLE_WIDTH;
  localparam int LOW = TW / 2;
  localparam int HIGH = TW - LOW;
  localparam int DIFF_WIDTH = SAMPLE_WIDTH + 1;
  localparam int LOW_WIDTH = DIFF_WIDTH + LOW + 1;
  localparam int HIGH_WIDTH = DIFF_WIDTH + HIGH;
  localparam int SUM_WIDTH = DIFF_WIDTH + TW + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - TW;
  localparam logic signed [SUM_WIDTH-1:0] HALF_LSB = SUM_WIDTH'(1) <<< (TW - 1);

  // operands
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = a[31:16];
  assign a_q = a[15:0];
  assign b_i = b[31:16];
  assign b_q = b[15:0];

  // add and subtract
  logic [15:0] top_i;
  logic [15:0] top_q;
  logic signed [DIFF_WIDTH-1:0] diff_i;
  logic signed [DIFF_WIDTH-1:0] diff_q;

  assign top_i = 16'((DIFF_WIDTH'(a_i) + DIFF_WIDTH'(b_i) + DIFF_WIDTH'(1)) >>> 1);
  assign top_q = 16'((DIFF_WIDTH'(a_q) + DIFF_WIDTH'(b_q) + DIFF_WIDTH'(1)) >>> 1);
  assign diff_i = a_i - b_i;
  assign diff_q = a_q - b_q;

  // twiddle, conjugated for the inverse
  logic signed [TW-1:0] cos_k;
  logic signed [TW-1:0] sin_k;

  trk_twiddle_rom u_twiddle (
    .k(twiddle_index),
    .cos_k(cos_k),
    .sin_k(sin_k)
  );

  logic signed [TW-1:0] w_q;

  assign w_q = inverse ? sin_k : -sin_k;

  logic [31:0] top_1;
  logic signed [DIFF_WIDTH-1:0] diff_i_1;
  logic signed [DIFF_WIDTH-1:0] diff_q_1;
  logic signed [TW-1:0] w_i_1;
  logic signed [TW-1:0] w_q_1;

  always_ff @(posedge clk) begin
    top_1 <= {top_i, top_q};
    diff_i_1 <= diff_i;
    diff_q_1 <= diff_q;
    w_i_1 <= cos_k;
    w_q_1 <= w_q;
  end

  // product stage 1, partial products
  logic signed [LOW:0] w_i_low;
  logic signed [LOW:0] w_q_low;
  logic signed [HIGH-1:0] w_i_high;
  logic signed [HIGH-1:0] w_q_high;

  assign w_i_low = {1'b0, w_i_1[LOW-1:0]};
  assign w_q_low = {1'b0, w_q_1[LOW-1:0]};
  assign w_i_high = w_i_1[TW-1:LOW];
  assign w_q_high = w_q_1[TW-1:LOW];

  logic [31:0] top_2;
  logic signed [LOW_WIDTH-1:0] ii_low_2;
  logic signed [LOW_WIDTH-1:0] qq_low_2;
  logic signed [LOW_WIDTH-1:0] iq_low_2;
  logic signed [LOW_WIDTH-1:0] qi_low_2;
  logic signed [HIGH_WIDTH-1:0] ii_high_2;
  logic signed [HIGH_WIDTH-1:0] qq_high_2;
  logic signed [HIGH_WIDTH-1:0] iq_high_2;
  logic signed [HIGH_WIDTH-1:0] qi_high_2;

  always_ff @(posedge clk) begin
    top_2 <= top_1;
    ii_low_2 <= diff_i_1 * w_i_low;
    qq_low_2 <= diff_q_1 * w_q_low;
    iq_low_2 <= diff_i_1 * w_q_low;
    qi_low_2 <= diff_q_1 * w_i_low;
    ii_high_2 <= diff_i_1 * w_i_high;
    qq_high_2 <= diff_q_1 * w_q_high;
    iq_high_2 <= diff_i_1 * w_q_high;
    qi_high_2 <= diff_q_1 * w_i_high;
  end

  // product stage 2, D W summed
  logic signed [SUM_WIDTH-1:0] high_real;
  logic signed [SUM_WIDTH-1:0] high_imag;
  logic signed [SUM_WIDTH-1:0] low_real;
  logic signed [SUM_WIDTH-1:0] low_imag;

  assign high_real = SUM_WIDTH'(ii_high_2) - SUM_WIDTH'(qq_high_2);
  assign high_imag = SUM_WIDTH'(iq_high_2) + SUM_WIDTH'(qi_high_2);
  assign low_real = SUM_WIDTH'(ii_low_2) - SUM_WIDTH'(qq_low_2);
  assign low_imag = SUM_WIDTH'(iq_low_2) + SUM_WIDTH'(qi_low_2);

  logic [31:0] top_3;
  logic signed [SUM_WIDTH-1:0] product_i_3;
  logic signed [SUM_WIDTH-1:0] product_q_3;

  always_ff @(posedge clk) begin
    top_3 <= top_2;
    product_i_3 <= (high_real <<< LOW) + low_real;
    product_q_3 <= (high_imag <<< LOW) + low_imag;
  end

  // round, scale and saturate
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;

  assign rounded_i = ROUNDED_WIDTH'((product_i_3 + HALF_LSB) >>> TW);
  assign rounded_q = ROUNDED_WIDTH'((product_q_3 + HALF_LSB) >>> TW);

  always_ff @(posedge clk) begin
    top <= top_3;
    bottom <= {saturate(rounded_i), saturate(rounded_q)};
  end

  // in range when the bits above bit 15 all equal its sign
  function automatic logic [15:0] saturate(input logic [ROUNDED_WIDTH-1:0] value);
    if (value[ROUNDED_WIDTH-1:15] == '0 || value[ROUNDED_WIDTH-1:15] == '1) begin
      saturate = value[15:0];
    end else if (value[ROUNDED_WIDTH-1]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

endmodule
