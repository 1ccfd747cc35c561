// Unknown-value check of the control outputs at the rising edges of one clock
module xcheck_monitor #(
  parameter string CLOCK = "clk"
) (
  input  logic clk,
  input  logic released,
  input  logic armed,
  input  logic pkt_in_ready,
  input  logic pkt_out_valid,
  input  logic [31:0] pkt_out_data,
  input  logic pkt_out_last,
  input  logic irq,
  output int checked,
  output int findings
);

  localparam int SHOWN = 10;

  // The clocking block samples the outputs as they were just before the edge, so a
  // netlist's zero-delay flops cannot race the check.
  clocking sampled @(posedge clk);
    input released;
    input armed;
    input pkt_in_ready;
    input pkt_out_valid;
    input pkt_out_data;
    input pkt_out_last;
    input irq;
  endclocking

  int edges;

  initial begin
    edges = 0;
    checked = 0;
    findings = 0;
  end

  function automatic void report(string name, string value);
    findings++;
    if (findings <= SHOWN) begin
      $display("XCHECK %s is %s at %s edge %0d after release (%0.3f ns)", name, value, CLOCK, edges,
               $realtime);
    end
  endfunction

  always @(sampled) begin
    if (sampled.released === 1'b1) begin
      edges++;
    end

    if (sampled.armed === 1'b1) begin
      checked++;

      if ($isunknown(sampled.pkt_in_ready)) begin
        report("pkt_in_ready", $sformatf("%b", sampled.pkt_in_ready));
      end
      if ($isunknown(sampled.pkt_out_valid)) begin
        report("pkt_out_valid", $sformatf("%b", sampled.pkt_out_valid));
      end
      if ($isunknown(sampled.pkt_out_last)) begin
        report("pkt_out_last", $sformatf("%b", sampled.pkt_out_last));
      end
      if ($isunknown(sampled.irq)) begin
        report("irq", $sformatf("%b", sampled.irq));
      end

      // data counts only while it is offered
      if (sampled.pkt_out_valid === 1'b1 && $isunknown(sampled.pkt_out_data)) begin
        report("pkt_out_data", $sformatf("%h", sampled.pkt_out_data));
      end
    end
  end

endmodule
