// Configuration writes to the pilot map and the channel state. A write to
// the state of a channel in flight is not taken until that channel's
// write-back, so it lands after the update's result and wins. A taken
// state write waits in a one-word buffer for a cycle in which the tracker
// leaves the state memory's port free.
module trk_pilot_merge
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cfgw_valid,
  input  logic [1:0] cfgw_target,
  input  logic [9:0] cfgw_addr,
  input  logic [31:0] cfgw_data,
  output logic cfgw_ready,

  input  logic [15:0] in_flight,

  output logic write_pending,
  output logic [7:0] write_addr,
  output logic [31:0] write_data,
  input  logic write_taken,

  output logic map_en,
  output logic [9:0] map_addr,
  output logic [7:0] map_data,

  output logic busy
);

  // acceptance, decided a cycle ahead so that ready leaves a flop
  logic map_write;
  logic state_write;
  logic state_free;

  assign map_write = cfgw_valid & (cfgw_target == TARGET_PILOT_MAP);
  assign state_write = cfgw_valid & (cfgw_target == TARGET_CHAN_STATE);
  assign state_free = ~write_pending & ~in_flight[cfgw_addr[7:4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfgw_ready <= 1'b0;
    end else begin
      cfgw_ready <= ~cfgw_ready & (map_write | (state_write & state_free));
    end
  end

  // pilot map writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_en <= 1'b0;
    end else begin
      map_en <= cfgw_ready & map_write;
    end
  end

  always_ff @(posedge clk) begin
    map_addr <= cfgw_addr;
    map_data <= cfgw_data[7:0];
  end

  // state write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (cfgw_ready && state_write) begin
      write_pending <= 1'b1;
    end else if (write_taken) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfgw_ready && state_write) begin
      write_addr <= cfgw_addr[7:0];
      write_data <= cfgw_data;
    end
  end

  assign busy = cfgw_ready | map_en | write_pending;

endmodule
