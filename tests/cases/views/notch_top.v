// Top level that wires two sample pins and one packet pin of the block to its own pins
module notch_top (
  input wire sample_low,
  input wire sample_high,
  input wire packet
);

  wire [29:0] samples_open;
  wire [30:0] packets_open;

  mouflon_trk u_trk (
    .smp_data({sample_high, samples_open, sample_low}),
    .pkt_in_data({packets_open, packet})
  );

endmodule
