// Iterative arctangent of a complex sum. The input is scaled down to 15
// bits, turned into the right half plane, and rotated towards the real
// axis in 14 steps of atan(2^-i), one a cycle. The angle comes out in
// cycles x 2^16 and the magnitude, with the CORDIC gain of 1.6468, is
// scaled back up.
module trk_pilot_atan (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,

  output logic busy,
  output logic done,
  output logic signed [15:0] angle,
  output logic [23:0] magnitude
);

  localparam int STEPS = 14;

  // control
  typedef enum logic [1:0] {
    IDLE,
    SCALE,
    TURN,
    ROTATE
  } state_t;

  state_t state;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= TURN;
        end
        TURN: begin
          state <= ROTATE;
          step <= '0;
        end
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'(STEPS - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // input registers
  logic signed [21:0] x_q;
  logic signed [21:0] y_q;

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      x_q <= x_in;
      y_q <= y_in;
    end
  end

  // scale: the least e for which both parts fit in 15 bits
  logic [7:0] fits;
  logic [2:0] scale;
  logic [2:0] scale_q;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic signed [21:0] xs;
      logic signed [21:0] ys;
      xs = x_q >>> e;
      ys = y_q >>> e;
      fits[e] = (xs >= -22'sd16384) && (xs <= 22'sd16383) && (ys >= -22'sd16384) && (ys <= 22'sd16383);
    end
  end

  always_comb begin
    scale = 3'd7;
    for (int e = 6; e >= 0; e--) begin
      if (fits[e]) begin
        scale = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      scale_q <= scale;
    end
  end

  // turn into the right half plane, then rotate
  logic signed [17:0] x_scaled;
  logic signed [17:0] y_scaled;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0] z;
  logic signed [17:0] x_step;
  logic signed [17:0] y_step;
  logic [15:0] angle_step;
  logic zero;

  assign x_scaled = 18'(x_q >>> scale_q);
  assign y_scaled = 18'(y_q >>> scale_q);
  assign x_step = x >>> step;
  assign y_step = y >>> step;

  always_comb begin
    case (step)
      4'd0: angle_step = 16'd8192;
      4'd1: angle_step = 16'd4836;
      4'd2: angle_step = 16'd2555;
      4'd3: angle_step = 16'd1297;
      4'd4: angle_step = 16'd651;
      4'd5: angle_step = 16'd326;
      4'd6: angle_step = 16'd163;
      4'd7: angle_step = 16'd81;
      4'd8: angle_step = 16'd41;
      4'd9: angle_step = 16'd20;
      4'd10: angle_step = 16'd10;
      4'd11: angle_step = 16'd5;
      4'd12: angle_step = 16'd3;
      default: angle_step = 16'd1;
    endcase
  end

  // the arctangent of (0, 0) is 0
  always_ff @(posedge clk) begin
    if (state == TURN) begin
      zero <= (x_q == 22'sd0) && (y_q == 22'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == TURN) begin
      if (x_scaled < 0) begin
        x <= -x_scaled;
        y <= -y_scaled;
        z <= 16'h8000;
      end else begin
        x <= x_scaled;
        y <= y_scaled;
        z <= 16'h0000;
      end
    end else if (state == ROTATE) begin
      if (y >= 0) begin
        x <= x + y_step;
        y <= y - x_step;
        z <= z + angle_step;
      end else begin
        x <= x - y_step;
        y <= y + x_step;
        z <= z - angle_step;
      end
    end
  end

  // results, valid from the done pulse until the next start
  logic [16:0] x_magnitude;

  assign x_magnitude = x[16:0];
  assign angle = zero ? 16'sd0 : $signed(z);
  assign magnitude = 24'(x_magnitude) << scale_q;

  // the magnitude never exceeds 17 bits after the scale
  assert property (@(posedge clk) (state == ROTATE) |-> !x[17]);

endmodule
