// Applies a checked configuration packet from the collector's buffer. Register
// writes go out one a cycle, memory writes one word per handshake with the
// unit that owns the memory, and a register read is answered with a read
// response report. The collector is released once the last word is out. A
// register write that the register file holds stops the sequence until it lands.
module trk_port_apply
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic packet_valid,
  output logic packet_done,
  output logic [3:0] read_index,
  input  logic [31:0] read_word,

  output logic register_write,
  output logic [15:0] register_write_address,
  output logic [31:0] register_write_data,
  input  logic register_write_held,
  output logic [15:0] register_read_address,
  input  logic [31:0] register_read_data,

  output logic cfgw_valid,
  output logic [1:0] cfgw_target,
  output logic [9:0] cfgw_addr,
  output logic [31:0] cfgw_data,
  input  logic cfgw_ready_acq,
  input  logic cfgw_ready_pilot,

  output logic response_valid,
  output logic [31:0] response_data,
  output logic response_last,
  input  logic response_ready
);

  typedef enum logic [2:0] {
    IDLE,
    REGISTERS,
    MEMORY,
    RESPONSE,
    FINISH
  } state_t;

  state_t state_q;
  logic [4:0] index_q;
  logic [3:0] size_q;
  logic [15:0] address_q;
  logic [1:0] target_q;

  logic [3:0] opcode;
  logic more;
  logic memory_ready;
  logic memory_issue;
  logic response_issue;
  logic [9:0] memory_address;

  assign opcode = read_word[31:28];
  assign more = (index_q <= {1'b0, size_q});
  assign read_index = index_q[3:0];

  assign memory_ready = (target_q == TARGET_REPLICA) ? cfgw_ready_acq : cfgw_ready_pilot;
  assign memory_issue = (state_q == MEMORY) & more & (~cfgw_valid | memory_ready);
  assign response_issue = (state_q == RESPONSE) & more & (~response_valid | response_ready);

  // addresses wrap inside the target memory
  always_comb begin
    case (target_q)
      TARGET_REPLICA: memory_address = {1'b0, address_q[8:0]};
      TARGET_PILOT_MAP: memory_address = address_q[9:0];
      default: memory_address = {2'b00, address_q[7:0]};
    endcase
  end

  // ------------------------------------------------------------------
  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      index_q <= '0;
      size_q <= '0;
      address_q <= '0;
      target_q <= '0;
    end else if (!register_write_held) begin
      case (state_q)
        IDLE: begin
          if (packet_valid) begin
            size_q <= read_word[27:24];
            target_q <= read_word[23:22];
            address_q <= read_word[15:0];
            if (opcode == OPCODE_READ) begin
              index_q <= 5'd0;
              state_q <= RESPONSE;
            end else if (read_word[23:22] == TARGET_REGISTERS) begin
              index_q <= 5'd1;
              state_q <= REGISTERS;
            end else begin
              index_q <= 5'd1;
              state_q <= MEMORY;
            end
          end
        end

        REGISTERS: begin
          index_q <= index_q + 5'd1;
          address_q <= address_q + 16'd1;
          if (index_q[3:0] == size_q) begin
            state_q <= FINISH;
          end
        end

        MEMORY: begin
          if (memory_issue) begin
            index_q <= index_q + 5'd1;
            address_q <= address_q + 16'd1;
          end else if (!more && !cfgw_valid) begin
            state_q <= FINISH;
          end
        end

        RESPONSE: begin
          if (response_issue) begin
            index_q <= index_q + 5'd1;
            if (index_q != 5'd0) begin
              address_q <= address_q + 16'd1;
            end
          end else if (!more && !response_valid) begin
            state_q <= FINISH;
          end
        end

        default: begin
          index_q <= '0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign packet_done = (state_q == FINISH) & ~register_write_held;

  // ------------------------------------------------------------------
  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write <= 1'b0;
    end else if (!register_write_held) begin
      register_write <= (state_q == REGISTERS);
    end
  end

  always_ff @(posedge clk) begin
    if (!register_write_held) begin
      register_write_address <= address_q;
      register_write_data <= read_word;
    end
  end

  assign register_read_address = address_q;

  // ------------------------------------------------------------------
  // memory writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfgw_valid <= 1'b0;
      cfgw_target <= '0;
      cfgw_addr <= '0;
    end else begin
      if (memory_issue) begin
        cfgw_valid <= 1'b1;
        cfgw_target <= target_q;
        cfgw_addr <= memory_address;
      end else if (memory_ready) begin
        cfgw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (memory_issue) begin
      cfgw_data <= read_word;
    end
  end

  // ------------------------------------------------------------------
  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_last <= 1'b0;
    end else begin
      if (response_issue) begin
        response_valid <= 1'b1;
        response_last <= (index_q[3:0] == size_q);
      end else if (response_ready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // the response header is the request's with the report type in 31:28
  always_ff @(posedge clk) begin
    if (response_issue) begin
      if (index_q == 5'd0) begin
        response_data <= {REPORT_READ, read_word[27:0]};
      end else begin
        response_data <= register_read_data;
      end
    end
  end

endmodule
