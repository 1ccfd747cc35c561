// Shared sizes and codes
package trk_pkg;

  // arithmetic
  localparam int TWIDDLE_WIDTH = 12;
  localparam int SAMPLE_WIDTH = 16;
  localparam int PHASOR_INDEX_BITS = 10;

  // symbol structure
  localparam int FFT_POINTS = 256;
  localparam int SYMBOL_SAMPLES = 288;
  localparam int PREFIX_SAMPLES = 32;
  localparam int CHANNELS = 16;
  localparam int WINDOW_SLOTS = 4;

  // memory wrapper: request cycle c, read data valid in cycle c + 3
  localparam int SRAM_READ_LATENCY = 3;

  // stage-0 source: request cycle r, data at the engine in cycle r + SRC_LATENCY
  localparam int SRC_LATENCY = 12;

  // engine jobs
  localparam logic [1:0] JOB_CHANNEL = 2'd0;
  localparam logic [1:0] JOB_SYNC = 2'd1;
  localparam logic [1:0] JOB_HYPOTHESIS = 2'd2;

  // configuration write targets
  localparam logic [1:0] TARGET_REGISTERS = 2'd0;
  localparam logic [1:0] TARGET_REPLICA = 2'd1;
  localparam logic [1:0] TARGET_PILOT_MAP = 2'd2;
  localparam logic [1:0] TARGET_CHAN_STATE = 2'd3;

  // packet opcodes and report types
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] REPORT_CHANNEL = 4'd1;
  localparam logic [3:0] REPORT_DETECTION = 4'd2;
  localparam logic [3:0] REPORT_READ = 4'd3;

endpackage
