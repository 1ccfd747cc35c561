// Pattern scan of a channel job. The symbol of the window is found by a
// serial division of the job's period, which the caller holds through the
// scan, by the frame length. Its type picks the pattern index from CONTROL,
// and the pattern is then read through the pilot map's port 1 in readout
// order, one entry a cycle, and every entry is passed on to the pilot
// buffer.
module trk_pilot_scan (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [31:0] period,
  input  logic [7:0] control_patterns,
  input  logic [7:0] control_frame_len,
  input  logic [7:0] control_offset,

  output logic busy,
  output logic list_clear,
  output logic entry_valid,
  output logic entry_present,
  output logic [1:0] entry_value,
  output logic done,

  output logic map_en,
  output logic [9:0] map_addr,
  input  logic [2:0] map_rdata
);

  // the map's read data is registered here one cycle after the wrapper
  localparam int MAP_LATENCY = 4;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    SELECT,
    READ
  } state_t;

  state_t state;
  logic [8:0] index;

  // frame position: period mod L, then plus OFFSET
  logic [9:0] remainder;
  logic dividend_bit;
  logic [8:0] frame_len;
  logic [7:0] offset;
  logic [7:0] patterns;
  logic [9:0] remainder_shifted;
  logic [9:0] remainder_less;
  logic [9:0] symbol;
  logic [9:0] symbol_less;
  logic [9:0] symbol_reduced;
  logic [1:0] symbol_type;
  logic [1:0] pattern;

  assign dividend_bit = period[5'd31 - index[4:0]];
  assign remainder_shifted = {remainder[8:0], dividend_bit};
  assign remainder_less = remainder_shifted - {1'b0, frame_len};
  assign symbol = remainder + {2'b00, offset};
  assign symbol_less = symbol - {1'b0, frame_len};
  assign symbol_reduced = (symbol >= {1'b0, frame_len}) ? symbol_less : symbol;

  always_comb begin
    if (symbol_reduced == 10'd0) begin
      symbol_type = 2'd0;
    end else if (symbol_reduced == 10'd1) begin
      symbol_type = 2'd1;
    end else begin
      symbol_type = {1'b1, symbol_reduced[0]};
    end
  end

  always_comb begin
    case (symbol_type)
      2'd0: pattern = patterns[1:0];
      2'd1: pattern = patterns[3:2];
      2'd2: pattern = patterns[5:4];
      default: pattern = patterns[7:6];
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      frame_len <= (control_frame_len == 8'd0) ? 9'd256 : {1'b0, control_frame_len};
      offset <= control_offset;
      patterns <= control_patterns;
    end else if (state == DIVIDE) begin
      if (remainder_shifted >= {1'b0, frame_len}) begin
        remainder <= remainder_less;
      end else begin
        remainder <= remainder_shifted;
      end
    end
  end

  // sequence
  logic [1:0] pattern_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
      pattern_q <= '0;
    end else begin
      if (start) begin
        state <= DIVIDE;
        index <= '0;
      end else begin
        case (state)
          DIVIDE: begin
            index <= index + 9'd1;
            if (index == 9'd31) begin
              state <= SELECT;
            end
          end
          SELECT: begin
            pattern_q <= pattern;
            index <= '0;
            state <= READ;
          end
          READ: begin
            index <= index + 9'd1;
            if (index == 9'd255) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // readout order: word w gives bin bitrev7(w), then bin bitrev7(w) + 128
  logic [7:0] bin;

  assign bin[7] = index[0];
  for (genvar i = 0; i < 7; i++) begin : g_reverse
    assign bin[i] = index[7 - i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_en <= 1'b0;
      map_addr <= '0;
    end else begin
      // a new scan's start ends the old read at once, so no stale entry joins it
      map_en <= (state == READ) & ~start;
      map_addr <= {pattern_q, bin};
    end
  end

  // entries come back MAP_LATENCY cycles after the request
  logic [MAP_LATENCY-1:0] pending;
  logic [2:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        pending <= '0;
      end else begin
        pending <= {pending[MAP_LATENCY-2:0], map_en};
      end
      done <= pending[MAP_LATENCY-1] & ~pending[MAP_LATENCY-2] & (state == IDLE) & ~start;
    end
  end

  always_ff @(posedge clk) begin
    entry <= map_rdata;
  end

  assign list_clear = start;
  assign entry_valid = pending[MAP_LATENCY-1];
  assign entry_present = entry[0];
  assign entry_value = entry[2:1];
  assign busy = (state != IDLE) | (|pending) | done;

endmodule
