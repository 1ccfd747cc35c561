// Strong inverting drivers for SRAM address and mask pins
module trk_sram_driver #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a_n,
  output logic [WIDTH-1:0] y
);

  // the macro pins allow 0.04 ns of slew, so each one gets a 16x inverter placed at the pin
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__inv_16 u_inv (
      .A(a_n[i]),
      .Y(y[i])
    );
  end

endmodule
