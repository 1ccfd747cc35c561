// Register file of the interface specification, on clk_dsp
module trk_port_regs (
  input  logic clk,
  input  logic rst_n,

  input  logic write,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic [15:0] read_address,
  output logic [31:0] read_data,
  input  logic track_busy,
  output logic write_held,

  input  logic report_drop,
  input  logic packet_error,

  input  logic stat_locked,
  input  logic [31:0] stat_period,
  input  logic [31:0] stat_updates,
  input  logic [31:0] stat_hypotheses,
  input  logic [15:0] stat_detections,
  input  logic [15:0] stat_window_drops,

  output logic cfg_run,
  output logic cfg_acq_en,
  output logic cfg_irq_en,
  output logic [7:0] cfg_frame_len,
  output logic [8:0] cfg_sync_offset,
  output logic [15:0] cfg_slot_valid,
  output logic [63:0] cfg_slot_map,
  output logic [7:0] cfg_acq_shift_min,
  output logic [7:0] cfg_acq_shift_count,
  output logic [1:0] cfg_acq_seq_mask,
  output logic [31:0] cfg_acq_rate_start,
  output logic [31:0] cfg_acq_rate_step,
  output logic [5:0] cfg_acq_rate_count,
  output logic [15:0] cfg_acq_threshold,
  output logic [31:0] cfg_track_gains,
  output logic [31:0] cfg_track_aiding,
  output logic [31:0] cfg_track_lock,
  output logic [31:0] cfg_track_pullin
);

  // addresses
  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_FRAME = 16'h0001;
  localparam logic [15:0] ADDRESS_SLOT_VALID = 16'h0002;
  localparam logic [15:0] ADDRESS_SLOT_MAP_LO = 16'h0003;
  localparam logic [15:0] ADDRESS_SLOT_MAP_HI = 16'h0004;
  localparam logic [15:0] ADDRESS_ACQ_SHIFT = 16'h0008;
  localparam logic [15:0] ADDRESS_ACQ_RATE_START = 16'h0009;
  localparam logic [15:0] ADDRESS_ACQ_RATE_STEP = 16'h000a;
  localparam logic [15:0] ADDRESS_ACQ_RATE_COUNT = 16'h000b;
  localparam logic [15:0] ADDRESS_ACQ_THRESHOLD = 16'h000c;
  localparam logic [15:0] ADDRESS_TRACK_GAINS = 16'h0010;
  localparam logic [15:0] ADDRESS_TRACK_AIDING = 16'h0011;
  localparam logic [15:0] ADDRESS_TRACK_LOCK = 16'h0012;
  localparam logic [15:0] ADDRESS_TRACK_PULLIN = 16'h0013;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0020;
  localparam logic [15:0] ADDRESS_PERIOD = 16'h0021;
  localparam logic [15:0] ADDRESS_UPDATES = 16'h0022;
  localparam logic [15:0] ADDRESS_HYPOTHESES = 16'h0023;
  localparam logic [15:0] ADDRESS_DETECTIONS = 16'h0024;
  localparam logic [15:0] ADDRESS_WINDOW_DROPS = 16'h0025;
  localparam logic [15:0] ADDRESS_REPORT_DROPS = 16'h0026;
  localparam logic [15:0] ADDRESS_PACKET_ERRORS = 16'h0027;
  localparam logic [15:0] ADDRESS_ID = 16'h0028;

  localparam logic [31:0] BLOCK_ID = 32'h4d54524b;

  logic [15:0] report_drops;
  logic [15:0] packet_errors;

  // TRACK fields, the only bits stored
  logic [23:0] track_gains;
  logic [15:0] track_aiding;
  logic [15:0] track_lock_amplitude;
  logic [11:0] track_lock_phase;
  logic [19:0] track_pullin;

  assign cfg_track_gains = {8'd0, track_gains};
  assign cfg_track_aiding = {16'd0, track_aiding};
  assign cfg_track_lock = {track_lock_amplitude, 4'd0, track_lock_phase};
  assign cfg_track_pullin = {12'd0, track_pullin};

  // A TRACK write is held, and the applier with it, while a tracker update
  // uses the registers, so that the update sees one value of each.
  assign write_held = write & track_busy & (write_address[15:2] == ADDRESS_TRACK_GAINS[15:2]);

  // ------------------------------------------------------------------
  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_acq_en <= 1'b0;
      cfg_irq_en <= 1'b0;
      cfg_frame_len <= '0;
      cfg_sync_offset <= '0;
      cfg_slot_valid <= '0;
      cfg_slot_map <= '0;
      cfg_acq_shift_min <= '0;
      cfg_acq_shift_count <= '0;
      cfg_acq_seq_mask <= '0;
      cfg_acq_rate_start <= '0;
      cfg_acq_rate_step <= '0;
      cfg_acq_rate_count <= '0;
      cfg_acq_threshold <= '0;
      track_gains <= '0;
      track_aiding <= '0;
      track_lock_amplitude <= '0;
      track_lock_phase <= '0;
      track_pullin <= '0;
    end else if (write) begin
      case (write_address)
        ADDRESS_CTRL: begin
          cfg_run <= write_data[0];
          cfg_acq_en <= write_data[1];
          cfg_irq_en <= write_data[2];
        end
        ADDRESS_FRAME: begin
          cfg_frame_len <= write_data[7:0];
          cfg_sync_offset <= write_data[24:16];
        end
        ADDRESS_SLOT_VALID: cfg_slot_valid <= write_data[15:0];
        ADDRESS_SLOT_MAP_LO: cfg_slot_map[31:0] <= write_data;
        ADDRESS_SLOT_MAP_HI: cfg_slot_map[63:32] <= write_data;
        ADDRESS_ACQ_SHIFT: begin
          cfg_acq_shift_min <= write_data[7:0];
          cfg_acq_shift_count <= write_data[15:8];
          cfg_acq_seq_mask <= write_data[17:16];
        end
        ADDRESS_ACQ_RATE_START: cfg_acq_rate_start <= write_data;
        ADDRESS_ACQ_RATE_STEP: cfg_acq_rate_step <= write_data;
        ADDRESS_ACQ_RATE_COUNT: cfg_acq_rate_count <= write_data[5:0];
        ADDRESS_ACQ_THRESHOLD: cfg_acq_threshold <= write_data[15:0];
        ADDRESS_TRACK_GAINS: begin
          if (!track_busy) begin
            track_gains <= write_data[23:0];
          end
        end
        ADDRESS_TRACK_AIDING: begin
          if (!track_busy) begin
            track_aiding <= write_data[15:0];
          end
        end
        ADDRESS_TRACK_LOCK: begin
          if (!track_busy) begin
            track_lock_amplitude <= write_data[31:16];
            track_lock_phase <= write_data[11:0];
          end
        end
        ADDRESS_TRACK_PULLIN: begin
          if (!track_busy) begin
            track_pullin <= write_data[19:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // port counters, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drops <= '0;
      packet_errors <= '0;
    end else begin
      if (report_drop) begin
        report_drops <= report_drops + 16'd1;
      end

      if (packet_error) begin
        packet_errors <= packet_errors + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // read
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_CTRL: read_data[2:0] = {cfg_irq_en, cfg_acq_en, cfg_run};
      ADDRESS_FRAME: begin
        read_data[7:0] = cfg_frame_len;
        read_data[24:16] = cfg_sync_offset;
      end
      ADDRESS_SLOT_VALID: read_data[15:0] = cfg_slot_valid;
      ADDRESS_SLOT_MAP_LO: read_data = cfg_slot_map[31:0];
      ADDRESS_SLOT_MAP_HI: read_data = cfg_slot_map[63:32];
      ADDRESS_ACQ_SHIFT: read_data[17:0] = {cfg_acq_seq_mask, cfg_acq_shift_count, cfg_acq_shift_min};
      ADDRESS_ACQ_RATE_START: read_data = cfg_acq_rate_start;
      ADDRESS_ACQ_RATE_STEP: read_data = cfg_acq_rate_step;
      ADDRESS_ACQ_RATE_COUNT: read_data[5:0] = cfg_acq_rate_count;
      ADDRESS_ACQ_THRESHOLD: read_data[15:0] = cfg_acq_threshold;
      ADDRESS_TRACK_GAINS: read_data = cfg_track_gains;
      ADDRESS_TRACK_AIDING: read_data = cfg_track_aiding;
      ADDRESS_TRACK_LOCK: read_data = cfg_track_lock;
      ADDRESS_TRACK_PULLIN: read_data = cfg_track_pullin;
      ADDRESS_STATUS: read_data[0] = stat_locked;
      ADDRESS_PERIOD: read_data = stat_period;
      ADDRESS_UPDATES: read_data = stat_updates;
      ADDRESS_HYPOTHESES: read_data = stat_hypotheses;
      ADDRESS_DETECTIONS: read_data[15:0] = stat_detections;
      ADDRESS_WINDOW_DROPS: read_data[15:0] = stat_window_drops;
      ADDRESS_REPORT_DROPS: read_data[15:0] = report_drops;
      ADDRESS_PACKET_ERRORS: read_data[15:0] = packet_errors;
      ADDRESS_ID: read_data = BLOCK_ID;
      default: begin
      end
    endcase
  end

endmodule
