// Packet codes, register map and report storage of the testbench
package tb_mouflon_pkg;

  // packet opcodes, targets and report types
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [1:0] TARGET_REGISTERS = 2'd0;
  localparam logic [1:0] TARGET_REPLICA = 2'd1;
  localparam logic [1:0] TARGET_PILOT_MAP = 2'd2;
  localparam logic [1:0] TARGET_CHAN_STATE = 2'd3;
  localparam logic [3:0] REPORT_CHANNEL = 4'd1;
  localparam logic [3:0] REPORT_DETECTION = 4'd2;
  localparam logic [3:0] REPORT_READ = 4'd3;

  // register addresses
  localparam logic [15:0] REG_CTRL = 16'h00;
  localparam logic [15:0] REG_FRAME = 16'h01;
  localparam logic [15:0] REG_SLOT_VALID = 16'h02;
  localparam logic [15:0] REG_SLOT_MAP_LO = 16'h03;
  localparam logic [15:0] REG_SLOT_MAP_HI = 16'h04;
  localparam logic [15:0] REG_ACQ_SHIFT = 16'h08;
  localparam logic [15:0] REG_ACQ_RATE_START = 16'h09;
  localparam logic [15:0] REG_ACQ_RATE_STEP = 16'h0A;
  localparam logic [15:0] REG_ACQ_RATE_COUNT = 16'h0B;
  localparam logic [15:0] REG_ACQ_THRESHOLD = 16'h0C;
  localparam logic [15:0] REG_TRACK_GAINS = 16'h10;
  localparam logic [15:0] REG_TRACK_AIDING = 16'h11;
  localparam logic [15:0] REG_TRACK_LOCK = 16'h12;
  localparam logic [15:0] REG_TRACK_PULLIN = 16'h13;
  localparam logic [15:0] REG_STATUS = 16'h20;
  localparam logic [15:0] REG_PERIOD = 16'h21;
  localparam logic [15:0] REG_UPDATES = 16'h22;
  localparam logic [15:0] REG_HYPOTHESES = 16'h23;
  localparam logic [15:0] REG_DETECTIONS = 16'h24;
  localparam logic [15:0] REG_WINDOW_DROPS = 16'h25;
  localparam logic [15:0] REG_REPORT_DROPS = 16'h26;
  localparam logic [15:0] REG_PACKET_ERRORS = 16'h27;
  localparam logic [15:0] REG_ID = 16'h28;

  localparam logic [31:0] ID_VALUE = 32'h4D54524B;

  // CTRL fields
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_ACQ_EN = 32'h2;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h4;

  // a report is a header and at most 15 words
  localparam int REPORT_WORDS = 16;

  typedef struct packed {
    logic [REPORT_WORDS-1:0][31:0] words;
    logic [4:0] length;
  } report_t;

  function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] count, logic [1:0] target, logic [15:0] address);
    return {opcode, count, target, 6'd0, address};
  endfunction

  function automatic logic [3:0] report_kind(report_t report);
    return report.words[0][31:28];
  endfunction

  // bits that each read-write register keeps, 0 for a read-only or unused address
  function automatic logic [31:0] writable_bits(logic [15:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0007;
      REG_FRAME: return 32'h01FF_00FF;
      REG_SLOT_VALID: return 32'h0000_FFFF;
      REG_SLOT_MAP_LO: return 32'hFFFF_FFFF;
      REG_SLOT_MAP_HI: return 32'hFFFF_FFFF;
      REG_ACQ_SHIFT: return 32'h0003_FFFF;
      REG_ACQ_RATE_START: return 32'hFFFF_FFFF;
      REG_ACQ_RATE_STEP: return 32'hFFFF_FFFF;
      REG_ACQ_RATE_COUNT: return 32'h0000_003F;
      REG_ACQ_THRESHOLD: return 32'h0000_FFFF;
      REG_TRACK_GAINS: return 32'h00FF_FFFF;
      REG_TRACK_AIDING: return 32'h0000_FFFF;
      REG_TRACK_LOCK: return 32'hFFFF_0FFF;
      REG_TRACK_PULLIN: return 32'h000F_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

endpackage
