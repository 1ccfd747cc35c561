// Magnitude estimate max(|I|, |Q|) + min(|I|, |Q|) / 2 in two stages
module trk_acq_magnitude (
  input  logic clk,
  input  logic [31:0] sample,
  output logic [15:0] magnitude
);

  // absolute values; -32,768 becomes 32,768, which fits unsigned
  logic [15:0] absolute_i;
  logic [15:0] absolute_q;

  always_ff @(posedge clk) begin
    absolute_i <= sample[31] ? -sample[31:16] : sample[31:16];
    absolute_q <= sample[15] ? -sample[15:0] : sample[15:0];
  end

  // estimate, at most 49,152
  logic [15:0] larger;
  logic [15:0] smaller;

  assign larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
  assign smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;

  always_ff @(posedge clk) begin
    magnitude <= larger + (smaller >> 1);
  end

endmodule
