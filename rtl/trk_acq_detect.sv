// Detection test peak x 65,536 > threshold x noise sum. The 16 x 24 bit
// product is formed one threshold bit a cycle, least significant first, so
// the test takes 18 cycles from start to done and needs one 25-bit adder.
module trk_acq_detect (
  input  logic clk,
  input  logic rst_n,
  output logic busy,

  input  logic start,
  input  logic [15:0] peak,
  input  logic [23:0] noise_sum,
  input  logic [15:0] threshold,

  output logic done,
  output logic detected
);

  // step control
  logic running;
  logic finishing;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          running <= 1'b0;
        end
      end
      finishing <= running & (step == 4'd15);
      done <= finishing;
    end
  end

  // shift and add; the product ends as {accumulator, multiplier}
  logic [23:0] accumulator;
  logic [15:0] multiplier;
  logic [24:0] partial;

  assign partial = {1'b0, accumulator} + (multiplier[0] ? {1'b0, noise_sum} : 25'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      accumulator <= '0;
      multiplier <= threshold;
    end else if (running) begin
      accumulator <= partial[24:1];
      multiplier <= {partial[0], multiplier[15:1]};
    end
  end

  // comparison
  always_ff @(posedge clk) begin
    if (finishing) begin
      detected <= (accumulator[23:16] == 8'd0) & ({peak, 16'h0000} > {accumulator[15:0], multiplier});
    end
  end

  assign busy = running | finishing | done;

endmodule
