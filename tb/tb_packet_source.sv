// Configuration stream driver on clk_sys with random idle cycles
module tb_packet_source (
  input  logic clk,
  input  logic rst_sys_n,
  input  logic rst_dsp_n,
  output logic valid,
  input  logic ready,
  output logic [31:0] data,
  output logic last
);

  // bit 32 is the word's last flag
  logic [32:0] pending [$];

  int gap_percent;
  real output_delay;
  longint reset_violations;
  bit verbose;

  initial begin
    gap_percent = 0;
    output_delay = 2.0;
    reset_violations = 0;
    verbose = $test$plusargs("verbose");
    valid = 1'b0;
    data = 32'd0;
    last = 1'b0;
  end

  function automatic void push(logic [31:0] word, logic word_last);
    pending.push_back({word_last, word});
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  // Drops every word not yet accepted, as a fabric does in its own reset.
  function automatic void flush();
    pending.delete();
    valid = 1'b0;
    last = 1'b0;
  endfunction

  // inputs change output_delay after the edge, and only when they change
  always @(posedge clk) begin
    bit taken;
    taken = valid && ready;
    if (taken) begin
      if (!rst_sys_n || !rst_dsp_n) begin
        reset_violations++;
        $display("ERROR %0t pkt_in accepted word %h while a reset pin is low", $time, data);
      end
      if (verbose) begin
        $display("TRACE %0t pkt_in %h%s", $time, data, last ? " last" : "");
      end
      if (pending.size() > 0) begin
        void'(pending.pop_front());
      end
    end

    // a word stays on the stream until it is taken; idle cycles carry random data
    if (taken || (!valid && (pending.size() > 0 || last))) begin
      #(output_delay);
      if (pending.size() > 0 && $urandom_range(99) >= gap_percent) begin
        valid = 1'b1;
        data = pending[0][31:0];
        last = pending[0][32];
      end else begin
        valid = 1'b0;
        last = 1'b0;
        data = $urandom();
      end
    end
  end

endmodule
