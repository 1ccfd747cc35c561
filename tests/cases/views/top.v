// Top level with the block alone, read by its abstract and timing models
module views_top (
  input  wire        clk_dsp,
  input  wire        clk_sys,
  input  wire        rst_dsp_n,
  input  wire        rst_sys_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  output wire        irq,
  input  wire        smp_valid,
  input  wire [31:0] smp_data,
  input  wire        smp_mark,
  input  wire        pkt_in_valid,
  output wire        pkt_in_ready,
  input  wire [31:0] pkt_in_data,
  input  wire        pkt_in_last,
  output wire        pkt_out_valid,
  input  wire        pkt_out_ready,
  output wire [31:0] pkt_out_data,
  output wire        pkt_out_last
);

  mouflon_trk u_trk (
    .clk_dsp(clk_dsp),
    .clk_sys(clk_sys),
    .rst_dsp_n(rst_dsp_n),
    .rst_sys_n(rst_sys_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(irq),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_mark(smp_mark),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_data(pkt_in_data),
    .pkt_in_last(pkt_in_last),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_last(pkt_out_last)
  );

endmodule
