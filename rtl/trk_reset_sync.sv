// Reset synchronizer: asynchronous assertion, release after two clock edges
module trk_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan mode hands the pin straight to the flops so that shift is never reset
  assign rst_n = scan_mode ? rst_pin_n : held;

endmodule
