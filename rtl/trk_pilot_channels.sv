// Per-channel flags kept in flops, and the pull-in control. ACTIVE, PULLIN
// and the integer timing are copied from every write to CONTROL and TIMING
// on the state memory's port. One channel at a time runs pull-in, and the
// next one starts once 17 period ticks of the time base have passed since
// the last pull-in ended, so that its first window is requested at the 18th. A host write that clears ACTIVE of the
// channel in pull-in ends it at once.
module trk_pilot_channels (
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic write_host,
  input  logic [7:0] write_addr,
  input  logic [1:0] write_flags,
  input  logic [8:0] write_timing,

  input  logic period_tick,

  input  logic pullin_step,
  input  logic pullin_end,

  output logic [15:0] chan_active,
  output logic [143:0] chan_offset,
  output logic pullin_valid,
  output logic [3:0] pullin_chan,
  output logic [4:0] pullin_count,
  output logic busy
);

  localparam int PULLIN_GAP = 17;

  // copies of ACTIVE, PULLIN and t
  logic [15:0] pullin_wanted;
  logic [3:0] write_chan;
  logic control_write;
  logic timing_write;

  assign write_chan = write_addr[7:4];
  assign control_write = write_valid & (write_addr[3:0] == 4'd0);
  assign timing_write = write_valid & (write_addr[3:0] == 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_active <= '0;
      pullin_wanted <= '0;
      chan_offset <= '0;
    end else begin
      // Each channel is its own constant slice: synthesis read a part-select
      // with a variable base here as writing nothing.
      for (int c = 0; c < 16; c++) begin
        if (control_write && write_chan == 4'(c)) begin
          chan_active[c] <= write_flags[0];
          pullin_wanted[c] <= write_flags[0] & write_flags[1];
        end
        if (timing_write && write_chan == 4'(c)) begin
          chan_offset[9 * c +: 9] <= write_timing;
        end
      end
    end
  end

  // lowest channel that waits for pull-in
  logic [3:0] next_chan;

  always_comb begin
    next_chan = 4'd0;
    for (int c = 15; c >= 0; c--) begin
      if (pullin_wanted[c]) begin
        next_chan = 4'(c);
      end
    end
  end

  // pull-in state, with the ticks left of the gap after the last pull-in
  logic [4:0] gap_ticks;
  logic start;
  logic abort;

  assign start = ~pullin_valid & (gap_ticks == 5'd0) & (|pullin_wanted);
  assign abort = pullin_valid & control_write & write_host & (write_chan == pullin_chan) & ~write_flags[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pullin_valid <= 1'b0;
      pullin_chan <= '0;
      pullin_count <= '0;
      gap_ticks <= '0;
    end else begin
      if (pullin_end || abort) begin
        pullin_valid <= 1'b0;
      end else if (start) begin
        pullin_valid <= 1'b1;
        pullin_chan <= next_chan;
        pullin_count <= '0;
      end else if (pullin_step) begin
        pullin_count <= pullin_count + 5'd1;
      end

      if (pullin_end || abort) begin
        gap_ticks <= 5'(PULLIN_GAP);
      end else if (period_tick && gap_ticks != 5'd0) begin
        gap_ticks <= gap_ticks - 5'd1;
      end
    end
  end

  assign busy = start;

endmodule
