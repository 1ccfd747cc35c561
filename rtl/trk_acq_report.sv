// Detection report output, a header and five words held until accepted
module trk_acq_report (
  input  logic clk,
  input  logic rst_n,
  output logic busy,

  input  logic start,
  output logic done,
  input  logic [31:0] header,
  input  logic [31:0] peak_word,
  input  logic [31:0] noise_word,
  input  logic [31:0] lower_word,
  input  logic [31:0] upper_word,
  input  logic [31:0] period_word,

  output logic rpt_valid,
  output logic [31:0] rpt_data,
  output logic rpt_last,
  input  logic rpt_ready
);

  logic [2:0] word;

  assign rpt_last = (word == 3'd5);
  assign done = rpt_valid & rpt_ready & rpt_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      word <= '0;
    end else if (start) begin
      rpt_valid <= 1'b1;
      word <= '0;
    end else if (rpt_valid && rpt_ready) begin
      if (rpt_last) begin
        rpt_valid <= 1'b0;
        word <= '0;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  always_comb begin
    case (word)
      3'd0: rpt_data = header;
      3'd1: rpt_data = peak_word;
      3'd2: rpt_data = noise_word;
      3'd3: rpt_data = lower_word;
      3'd4: rpt_data = upper_word;
      default: rpt_data = period_word;
    endcase
  end

  assign busy = rpt_valid;

endmodule
