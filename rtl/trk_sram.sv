// SRAM macro wrapper. Requests are registered at the macro pins and read
// data is registered at the dout pins, so a request presented in cycle c
// reaches the macro in c + 1 and its read data is valid from cycle c + 3
// until the next read on that port returns. Chip selects stay inactive
// while scan_en is high.
module trk_sram #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  localparam int ADDR_WIDTH = $clog2(WORDS),
  localparam int MASKS = WIDTH / 8
) (
  input  logic clk,
  input  logic scan_en,

  input  logic p0_en,
  input  logic p0_we,
  input  logic [MASKS-1:0] p0_mask,
  input  logic [ADDR_WIDTH-1:0] p0_addr,
  input  logic [WIDTH-1:0] p0_wdata,
  output logic [WIDTH-1:0] p0_rdata,

  input  logic p1_en,
  input  logic [ADDR_WIDTH-1:0] p1_addr,
  output logic [WIDTH-1:0] p1_rdata
);

  // pin registers
  logic p0_en_q;
  logic p0_we_q;
  logic [MASKS-1:0] p0_mask_n_q;
  logic [ADDR_WIDTH-1:0] p0_addr_n_q;
  logic [WIDTH-1:0] p0_wdata_q;
  logic p1_en_q;
  logic [ADDR_WIDTH-1:0] p1_addr_n_q;

  always_ff @(posedge clk) begin
    p0_en_q <= p0_en;
    p0_we_q <= p0_we;
    p0_mask_n_q <= ~p0_mask;
    p0_addr_n_q <= ~p0_addr;
    p0_wdata_q <= p0_wdata;
    p1_en_q <= p1_en;
    p1_addr_n_q <= ~p1_addr;
  end

  // drivers at the address and mask pins
  logic [MASKS-1:0] pin_mask0;
  logic [ADDR_WIDTH-1:0] pin_addr0;
  logic [ADDR_WIDTH-1:0] pin_addr1;

  trk_sram_driver #(.WIDTH(MASKS)) u_drv_mask0 (
    .a_n(p0_mask_n_q),
    .y(pin_mask0)
  );

  trk_sram_driver #(.WIDTH(ADDR_WIDTH)) u_drv_addr0 (
    .a_n(p0_addr_n_q),
    .y(pin_addr0)
  );

  trk_sram_driver #(.WIDTH(ADDR_WIDTH)) u_drv_addr1 (
    .a_n(p1_addr_n_q),
    .y(pin_addr1)
  );

  logic pin_csb0;
  logic pin_web0;
  logic pin_csb1;

  assign pin_csb0 = ~(p0_en_q & ~scan_en);
  assign pin_web0 = ~p0_we_q;
  assign pin_csb1 = ~(p1_en_q & ~scan_en);

  // macro
  logic [WIDTH-1:0] pin_dout0;
  logic [WIDTH-1:0] pin_dout1;

  if (WORDS == 256 && WIDTH == 32) begin : g_32x256
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0(clk),
      .csb0(pin_csb0),
      .web0(pin_web0),
      .wmask0(pin_mask0),
      .addr0(pin_addr0),
      .din0(p0_wdata_q),
      .dout0(pin_dout0),
      .clk1(clk),
      .csb1(pin_csb1),
      .addr1(pin_addr1),
      .dout1(pin_dout1)
    );
  end else if (WORDS == 512 && WIDTH == 32) begin : g_32x512
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0(clk),
      .csb0(pin_csb0),
      .web0(pin_web0),
      .wmask0(pin_mask0),
      .addr0(pin_addr0),
      .din0(p0_wdata_q),
      .dout0(pin_dout0),
      .clk1(clk),
      .csb1(pin_csb1),
      .addr1(pin_addr1),
      .dout1(pin_dout1)
    );
  end else begin : g_8x1024
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
      .clk0(clk),
      .csb0(pin_csb0),
      .web0(pin_web0),
      .wmask0(pin_mask0),
      .addr0(pin_addr0),
      .din0(p0_wdata_q),
      .dout0(pin_dout0),
      .clk1(clk),
      .csb1(pin_csb1),
      .addr1(pin_addr1),
      .dout1(pin_dout1)
    );
  end

  // read data registers at the dout pins
  logic p0_read_q;
  logic p1_read_q;

  always_ff @(posedge clk) begin
    p0_read_q <= p0_en_q & ~p0_we_q & ~scan_en;
    p1_read_q <= p1_en_q & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= pin_dout0;
    end
    if (p1_read_q) begin
      p1_rdata <= pin_dout1;
    end
  end

endmodule
