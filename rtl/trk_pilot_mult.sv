// Signed 18 x 18 multiplier: operand registers, two partial products, sum
module trk_pilot_mult (
  input  logic clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // operands
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // partial products of the low nine and high nine bits of b
  logic signed [27:0] low_q;
  logic signed [26:0] high_q;
  logic signed [9:0] b_low;
  logic signed [8:0] b_high;

  assign b_low = $signed({1'b0, b_q[8:0]});
  assign b_high = b_q[17:9];

  always_ff @(posedge clk) begin
    low_q <= a_q * b_low;
    high_q <= a_q * b_high;
  end

  // sum
  logic signed [35:0] low_wide;
  logic signed [35:0] high_wide;

  assign low_wide = 36'(low_q);
  assign high_wide = 36'(high_q) <<< 9;

  always_ff @(posedge clk) begin
    product <= low_wide + high_wide;
  end

endmodule
