// Report stream receiver on clk_sys with random back-pressure and protocol checks
module tb_report_sink
  import tb_mouflon_pkg::*;
(
  input  logic clk,
  input  logic rst_sys_n,
  input  logic rst_dsp_n,
  input  logic valid,
  output logic ready,
  input  logic [31:0] data,
  input  logic last
);

  report_t reports [$];

  int ready_percent;
  bit armed;
  real output_delay;
  longint errors;
  bit verbose;

  logic next_ready;

  // report being received
  report_t current;
  int position;

  // what the previous edge saw
  logic held_valid;
  logic [31:0] held_data;
  logic held_last;

  initial begin
    ready_percent = 100;
    armed = 1'b0;
    output_delay = 2.0;
    errors = 0;
    verbose = $test$plusargs("verbose");
    current = '0;
    position = 0;
    held_valid = 1'b0;
    held_data = 32'd0;
    held_last = 1'b0;
    ready = 1'b0;
  end

  function automatic void complain(string text);
    errors++;
    $display("ERROR %0t pkt_out %s", $time, text);
  endfunction

  function automatic int count();
    return reports.size();
  endfunction

  // Removes and returns the oldest report of a kind; false if there is none.
  function automatic bit take(logic [3:0] kind, output report_t report);
    for (int i = 0; i < reports.size(); i++) begin
      if (report_kind(reports[i]) == kind) begin
        report = reports[i];
        reports.delete(i);
        return 1'b1;
      end
    end
    report = '0;
    return 1'b0;
  endfunction

  function automatic void discard(logic [3:0] kind);
    for (int i = reports.size() - 1; i >= 0; i--) begin
      if (report_kind(reports[i]) == kind) begin
        reports.delete(i);
      end
    end
  endfunction

  // a report cut by the clk_sys reset is forgotten
  always @(negedge rst_sys_n) begin
    position = 0;
    held_valid = 1'b0;
  end

  // outputs are judged only once the first reset has acted
  always @(posedge clk) begin
    // a word once offered stays until taken
    if (held_valid && rst_sys_n && armed) begin
      if (!valid) begin
        complain($sformatf("valid fell before word %h was taken", held_data));
      end else if (data !== held_data || last !== held_last) begin
        complain($sformatf("word %h changed to %h before it was taken", held_data, data));
      end
    end

    if (valid && !rst_sys_n && armed) begin
      complain("valid is high in the clk_sys reset");
    end

    if (valid && ready && armed) begin
      if (verbose) begin
        $display("TRACE %0t pkt_out %h%s", $time, data, last ? " last" : "");
      end
      current.words[position] = data;
      if (last) begin
        if (position != data_count(current.words[0])) begin
          complain($sformatf("report %h ends after %0d words", current.words[0], position + 1));
        end
        current.length = 5'(position + 1);
        reports.push_back(current);
        current = '0;
        position = 0;
      end else if (position == REPORT_WORDS - 1) begin
        complain($sformatf("report %h runs past 16 words", current.words[0]));
        position = 0;
      end else begin
        if (position == data_count(current.words[0])) begin
          complain($sformatf("report %h has no last at word %0d", current.words[0], position));
        end
        position++;
      end
      held_valid = 1'b0;
    end else begin
      held_valid = valid && rst_sys_n;
      held_data = data;
      held_last = last;
    end

    next_ready = ($urandom_range(99) < ready_percent);
    if (next_ready != ready) begin
      #(output_delay);
      ready = next_ready;
    end
  end

  function automatic int data_count(logic [31:0] word);
    return int'(word[27:24]);
  endfunction

endmodule
