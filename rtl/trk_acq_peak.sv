// Peak search over a hypothesis readout. Each readout word carries outputs
// k and k + 128 in bit-reversed order of k, so ties are settled by comparing
// positions rather than by arrival. The peak, its position, the noise sum and
// the magnitude at a given position (for neighbour hypotheses) are held from
// the done pulse until the next readout begins.
module trk_acq_peak
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic busy,

  input  logic ro_valid,
  input  logic [1:0] ro_kind,
  input  logic [6:0] ro_k,
  input  logic [31:0] ro_lo,
  input  logic [31:0] ro_hi,

  input  logic [7:0] neighbour_position,

  output logic done,
  output logic [15:0] peak,
  output logic [7:0] position,
  output logic [23:0] noise_sum,
  output logic [15:0] neighbour_magnitude
);

  // readout registers
  logic word_valid;
  logic [6:0] word_k;
  logic [31:0] word_lo;
  logic [31:0] word_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ro_valid & (ro_kind == JOB_HYPOTHESIS);
    end
  end

  always_ff @(posedge clk) begin
    word_k <= ro_k;
    word_lo <= ro_lo;
    word_hi <= ro_hi;
  end

  // magnitudes
  logic [15:0] magnitude_lo;
  logic [15:0] magnitude_hi;

  trk_acq_magnitude u_magnitude_lo (
    .clk(clk),
    .sample(word_lo),
    .magnitude(magnitude_lo)
  );

  trk_acq_magnitude u_magnitude_hi (
    .clk(clk),
    .sample(word_hi),
    .magnitude(magnitude_hi)
  );

  logic [1:0] magnitude_valid;
  logic [6:0] absolute_k;
  logic [6:0] magnitude_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= '0;
    end else begin
      magnitude_valid <= {magnitude_valid[0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    absolute_k <= word_k;
    magnitude_k <= absolute_k;
  end

  // word count
  logic [6:0] word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (magnitude_valid[1]) begin
      word_count <= word_count + 7'd1;
    end
  end

  // pair stage: the larger of k and k + 128, k on a tie
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic [15:0] pair_magnitude;
  logic [7:0] pair_position;
  logic [16:0] pair_sum;
  logic neighbour_hit;
  logic [15:0] neighbour_pick;
  logic hi_wins;

  assign hi_wins = magnitude_hi > magnitude_lo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= magnitude_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= (word_count == 7'd0);
    pair_last <= (word_count == 7'd127);
    pair_magnitude <= hi_wins ? magnitude_hi : magnitude_lo;
    pair_position <= {hi_wins, magnitude_k};
    pair_sum <= {1'b0, magnitude_lo} + {1'b0, magnitude_hi};
    neighbour_hit <= (magnitude_k == neighbour_position[6:0]);
    neighbour_pick <= neighbour_position[7] ? magnitude_hi : magnitude_lo;
  end

  // running peak, position and noise sum
  logic pair_wins;

  assign pair_wins = (pair_magnitude > peak) | ((pair_magnitude == peak) & (pair_position < position));

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_first || pair_wins) begin
        peak <= pair_magnitude;
        position <= pair_position;
      end
      if (pair_first) begin
        noise_sum <= {7'd0, pair_sum};
      end else begin
        noise_sum <= noise_sum + {7'd0, pair_sum};
      end
      if (neighbour_hit) begin
        neighbour_magnitude <= neighbour_pick;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pair_valid & pair_last;
    end
  end

  assign busy = word_valid | (|magnitude_valid) | pair_valid | done;

endmodule
