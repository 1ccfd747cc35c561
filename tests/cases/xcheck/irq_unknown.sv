// Bad input for the X check: the interrupt register held unknown from the start
module xcheck_irq_unknown;

  initial begin
    force xcheck_bench.dut.u_port.u_outbuf.irq = 1'bx;
  end

endmodule

bind xcheck_bench xcheck_irq_unknown u_fault ();
