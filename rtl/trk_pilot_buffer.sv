// Pilot buffer: the scan's pilots and the capture of their bins. The scan
// fills a presence bit for every bin in readout order, two bins at a time,
// and the values of the first 32 pilots in a small queue. The readout then
// shifts the presence bits out two a word, in the same order, so no bin
// index is compared. Pilot values are removed by quarter turns and the bins
// are summed separately for the positive and the negative half of the band.
module trk_pilot_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic list_clear,
  input  logic entry_valid,
  input  logic entry_present,
  input  logic [1:0] entry_value,
  input  logic arm,

  input  logic bin_valid,
  input  logic [6:0] bin_k,
  input  logic [31:0] bin_lo,
  input  logic [31:0] bin_hi,

  output logic busy,
  output logic done,
  output logic signed [21:0] sum_u_i,
  output logic signed [21:0] sum_u_q,
  output logic signed [21:0] sum_v_i,
  output logic signed [21:0] sum_v_q,
  output logic [5:0] count_u,
  output logic [5:0] count_v
);

  localparam int PILOTS = 32;

  // readout words of the armed job, declared ahead of the scan side that shifts with them
  logic armed;
  logic in_valid;
  logic [31:0] in_lo;
  logic [31:0] in_hi;
  logic [6:0] word_count;
  logic in_first;
  logic in_last;

  // scan side: presence pairs and the value queue
  logic [5:0] pilot_count;
  logic pilot_taken;
  logic pair_half;
  logic pair_low;
  logic [255:0] present;
  logic shift_in;
  logic shift_out;

  assign pilot_taken = entry_valid & entry_present & ~pilot_count[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= '0;
      pair_half <= 1'b0;
    end else if (list_clear) begin
      pilot_count <= '0;
      pair_half <= 1'b0;
    end else if (entry_valid) begin
      pair_half <= ~pair_half;
      if (pilot_taken) begin
        pilot_count <= pilot_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && !pair_half) begin
      pair_low <= pilot_taken;
    end
  end

  // a pair enters at the top once its second entry is in, and a readout word leaves at the bottom
  assign shift_in = entry_valid & pair_half;
  assign shift_out = in_valid;

  logic present_clk;

  trk_clock_gate u_cg_present (
    .clk(clk),
    .en(shift_in | shift_out),
    .scan_en(scan_en),
    .gclk(present_clk)
  );

  always_ff @(posedge present_clk) begin
    if (shift_in) begin
      present <= {pilot_taken, pair_low, present[255:2]};
    end else begin
      present <= {2'b00, present[255:2]};
    end
  end

  logic [1:0] value_queue [PILOTS];
  logic [4:0] value_read;
  logic [4:0] value_next;
  logic [1:0] value_lo;
  logic [1:0] value_hi;

  always_ff @(posedge clk) begin
    if (pilot_taken) begin
      value_queue[pilot_count[4:0]] <= entry_value;
    end
  end

  assign value_next = value_read + 5'd1;
  assign value_lo = value_queue[value_read];
  assign value_hi = present[0] ? value_queue[value_next] : value_queue[value_read];

  // readout words of the armed job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      in_valid <= 1'b0;
      word_count <= '0;
    end else begin
      in_valid <= bin_valid & armed;
      if (arm) begin
        armed <= 1'b1;
        word_count <= '0;
      end else if (bin_valid && armed) begin
        word_count <= word_count + 7'd1;
        if (word_count == 7'd127) begin
          armed <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    in_lo <= bin_lo;
    in_hi <= bin_hi;
    in_first <= (word_count == 7'd0);
    in_last <= (word_count == 7'd127);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_read <= '0;
    end else if (arm) begin
      value_read <= '0;
    end else if (in_valid) begin
      value_read <= value_read + {4'd0, present[0]} + {4'd0, present[1]};
    end
  end

  // pilot removal by quarter turns: y = bin x conj(j^VALUE), added or subtracted
  function automatic logic signed [21:0] turned(input logic [31:0] bin, input logic [1:0] value,
                                                input logic imaginary, input logic signed [21:0] base);
    logic signed [21:0] i;
    logic signed [21:0] q;
    logic signed [21:0] part;
    logic minus;
    i = 22'($signed(bin[31:16]));
    q = 22'($signed(bin[15:0]));
    // real part: I, Q, -I, -Q; imaginary part: Q, -I, -Q, I
    part = (value[0] ^ imaginary) ? q : i;
    minus = imaginary ? (value == 2'd1 || value == 2'd2) : value[1];
    turned = minus ? base - part : base + part;
  endfunction

  // half-band sums, cleared by the first word of a readout
  logic add_last;
  logic signed [21:0] base_u_i;
  logic signed [21:0] base_u_q;
  logic signed [21:0] base_v_i;
  logic signed [21:0] base_v_q;
  logic [5:0] base_count_u;
  logic [5:0] base_count_v;

  assign base_u_i = in_first ? '0 : sum_u_i;
  assign base_u_q = in_first ? '0 : sum_u_q;
  assign base_v_i = in_first ? '0 : sum_v_i;
  assign base_v_q = in_first ? '0 : sum_v_q;
  assign base_count_u = in_first ? '0 : count_u;
  assign base_count_v = in_first ? '0 : count_v;

  logic sum_clk;

  trk_clock_gate u_cg_sum (
    .clk(clk),
    .en(in_valid),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_u_i <= present[0] ? turned(in_lo, value_lo, 1'b0, base_u_i) : base_u_i;
    sum_u_q <= present[0] ? turned(in_lo, value_lo, 1'b1, base_u_q) : base_u_q;
    sum_v_i <= present[1] ? turned(in_hi, value_hi, 1'b0, base_v_i) : base_v_i;
    sum_v_q <= present[1] ? turned(in_hi, value_hi, 1'b1, base_v_q) : base_v_q;
    count_u <= base_count_u + {5'd0, present[0]};
    count_v <= base_count_v + {5'd0, present[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_last <= 1'b0;
    end else begin
      add_last <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= add_last;
    end
  end

  // an armed buffer waits for a readout, which comes with the engine's clock enable
  assign busy = in_valid | add_last | done;

  // the readout comes in readout order, word w carrying bin bitrev7(w)
  logic [6:0] word_reversed;

  for (genvar i = 0; i < 7; i++) begin : g_reverse
    assign word_reversed[i] = word_count[6 - i];
  end

  assert property (@(posedge clk) (bin_valid && armed) |-> (bin_k == word_reversed));

  // the scan fills the buffer before the readout starts
  assert property (@(posedge clk) !(entry_valid && armed));

endmodule
