// Correlator product lane: S conj(R), rounded and saturated
module trk_acq_lane (
  input  logic clk,
  input  logic [31:0] sync_word,
  input  logic [31:0] replica_word,
  output logic [31:0] product
);

  // read registers
  logic signed [15:0] sync_i;
  logic signed [15:0] sync_q;
  logic signed [15:0] replica_i;
  logic signed [15:0] replica_q;

  always_ff @(posedge clk) begin
    sync_i <= sync_word[31:16];
    sync_q <= sync_word[15:0];
    replica_i <= replica_word[31:16];
    replica_q <= replica_word[15:0];
  end

  // multiply, first stage
  // The replica is split into a signed high byte and an unsigned low byte, so
  // that this stage forms 16 x 8 products and the next one sums and joins them.
  logic signed [7:0] replica_i_high;
  logic signed [8:0] replica_i_low;
  logic signed [7:0] replica_q_high;
  logic signed [8:0] replica_q_low;

  assign replica_i_high = replica_i[15:8];
  assign replica_i_low = {1'b0, replica_i[7:0]};
  assign replica_q_high = replica_q[15:8];
  assign replica_q_low = {1'b0, replica_q[7:0]};

  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;

  // The products are registered alone: a 16 x 9 product and its sum did not
  // fit one cycle at the slow corner, while the second stage has room for all four terms.
  always_ff @(posedge clk) begin
    ii_high <= sync_i * replica_i_high;
    ii_low <= sync_i * replica_i_low;
    qq_high <= sync_q * replica_q_high;
    qq_low <= sync_q * replica_q_low;
    qi_high <= sync_q * replica_i_high;
    qi_low <= sync_q * replica_i_low;
    iq_high <= sync_i * replica_q_high;
    iq_low <= sync_i * replica_q_low;
  end

  // multiply, second stage, with the rounding half
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low) + 33'sd16384;
  assign sum_q = ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low) + 33'sd16384;

  logic [17:0] scaled_i;
  logic [17:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_i <= 18'(sum_i >>> 15);
    scaled_q <= 18'(sum_q >>> 15);
  end

  // saturation
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    product <= {saturate(scaled_i), saturate(scaled_q)};
  end

endmodule
