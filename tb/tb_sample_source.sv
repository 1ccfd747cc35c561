// Decimation filter stand-in: one sample every 8 clk_dsp cycles from a vector file
module tb_sample_source #(
  parameter int DEPTH = 65536
) (
  input  logic clk,
  output logic valid,
  output logic [31:0] data,
  output logic mark
);

  // bit 32 of each word marks the first sample of a frame
  logic [32:0] stream [DEPTH];

  int length;
  int index;
  int phase;
  bit running;
  bit repeating;
  longint sent;
  real output_delay;

  // a mark added at one sample, off the frame
  longint extra_mark_at;

  initial begin
    length = 0;
    index = 0;
    phase = 0;
    running = 1'b0;
    repeating = 1'b0;
    sent = 0;
    output_delay = 4.3;
    extra_mark_at = -1;
    valid = 1'b0;
    data = 32'd0;
    mark = 1'b0;
  end

  // Loads a stream, which stops at its last word unless repeating is set.
  function automatic void load(string file, int words);
    for (int i = 0; i < DEPTH; i++) begin
      stream[i] = 33'd0;
    end
    $readmemh(file, stream, 0, words - 1);
    length = words;
    repeating = 1'b0;
    index = 0;
    phase = 0;
    sent = 0;
  endfunction

  function automatic void start();
    running = 1'b1;
  endfunction

  function automatic void stop();
    running = 1'b0;
  endfunction

  event sample_sent;

  // outputs change output_delay after the edge, as the filter's do, and only when they change
  always @(posedge clk) begin
    if (running && index < length && phase == 0) begin
      #(output_delay);
      valid = 1'b1;
      data = stream[index][31:0];
      mark = stream[index][32] || (sent == extra_mark_at);
      sent++;
      index++;
      if (repeating && index == length) begin
        index = 0;
      end
      -> sample_sent;
    end else if (valid) begin
      #(output_delay);
      valid = 1'b0;
      mark = 1'b0;
    end
    if (running) begin
      phase = (phase + 1) % 8;
    end
  end

endmodule
