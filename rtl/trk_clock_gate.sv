// Integrated clock gate with scan enable
module trk_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK(clk),
    .GATE(en),
    .SCE(scan_en),
    .GCLK(gclk)
  );

endmodule
