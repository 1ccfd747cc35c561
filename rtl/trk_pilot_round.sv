// Round half up and shift right, of the value or its negation:
// (value + 2^(shift-1)) >> shift, in two stages
module trk_pilot_round (
  input  logic clk,
  input  logic signed [39:0] value,
  input  logic [4:0] shift,
  input  logic negate,
  output logic signed [39:0] result
);

  // add half an output step
  logic signed [40:0] half;
  logic signed [40:0] sum_q;
  logic [4:0] shift_q;

  always_comb begin
    half = '0;
    if (shift != 5'd0) begin
      half[{1'b0, shift} - 6'd1] = 1'b1;
    end
  end

  // -value is ~value + 1
  logic signed [40:0] operand;

  assign operand = 41'(value) ^ {41{negate}};

  always_ff @(posedge clk) begin
    sum_q <= operand + half + 41'({40'd0, negate});
    shift_q <= shift;
  end

  // shift
  always_ff @(posedge clk) begin
    result <= 40'(sum_q >>> shift_q);
  end

endmodule
