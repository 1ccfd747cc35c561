// Channel update report: a header and five words, each held until taken
module trk_pilot_report (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [31:0] header,
  input  logic [31:0] timing,
  input  logic [31:0] doppler,
  input  logic [31:0] cycles,
  input  logic [31:0] phase,
  input  logic [31:0] amplitude,

  output logic rpt_valid,
  output logic [31:0] rpt_data,
  output logic rpt_last,
  input  logic rpt_ready,

  output logic [31:0] stat_updates
);

  logic [2:0] word;
  logic taken;

  assign taken = rpt_valid & rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      word <= '0;
      stat_updates <= '0;
    end else begin
      if (start) begin
        rpt_valid <= 1'b1;
        rpt_last <= 1'b0;
        word <= 3'd0;
      end else if (taken) begin
        word <= word + 3'd1;
        rpt_last <= (word == 3'd4);
        if (rpt_last) begin
          rpt_valid <= 1'b0;
          stat_updates <= stat_updates + 32'd1;
        end
      end
    end
  end

  // next word
  always_ff @(posedge clk) begin
    if (start) begin
      rpt_data <= header;
    end else if (taken) begin
      case (word)
        3'd0: rpt_data <= timing;
        3'd1: rpt_data <= doppler;
        3'd2: rpt_data <= cycles;
        3'd3: rpt_data <= phase;
        default: rpt_data <= amplitude;
      endcase
    end
  end

  // a report starts only after the last one was taken
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !rpt_valid);

endmodule
