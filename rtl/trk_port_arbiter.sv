// Report arbiter on clk_dsp. It serves whole reports from the tracker, the
// correlator and the read responses in round-robin order and writes them
// into the output FIFO, which publishes each at its last word. A report waits
// for room for 16 words while the host drains the FIFO, but if there is none
// within 256 cycles, or the FIFO is being reset, it is taken from its source,
// discarded and counted, so no source waits long for a stalled host.
module trk_port_arbiter (
  input  logic clk,
  input  logic rst_n,

  input  logic trk_rpt_valid,
  input  logic [31:0] trk_rpt_data,
  input  logic trk_rpt_last,
  output logic trk_rpt_ready,
  input  logic acq_rpt_valid,
  input  logic [31:0] acq_rpt_data,
  input  logic acq_rpt_last,
  output logic acq_rpt_ready,
  input  logic response_valid,
  input  logic [31:0] response_data,
  input  logic response_last,
  output logic response_ready,

  input  logic fifo_ok,
  input  logic [4:0] fifo_used,
  output logic fifo_write,
  output logic fifo_publish,
  output logic [32:0] fifo_data,
  output logic report_drop
);

  // sources in round-robin order
  localparam logic [1:0] SOURCE_TRACKER = 2'd0;
  localparam logic [1:0] SOURCE_CORRELATOR = 2'd1;
  localparam logic [1:0] SOURCE_RESPONSE = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PASS
  } state_t;

  state_t state_q;
  logic [2:0] request;
  logic [2:0] ready_q;
  logic drop_q;
  logic cut_q;
  logic room_q;
  logic [7:0] wait_q;
  logic [1:0] grant_q;
  logic [1:0] served_q;
  logic [1:0] pick;

  logic transfer;
  logic [31:0] word;
  logic word_last;

  assign request = {response_valid, acq_rpt_valid, trk_rpt_valid};

  // next after the last served
  always_comb begin
    case (served_q)
      SOURCE_TRACKER: begin
        if (request[1]) begin
          pick = SOURCE_CORRELATOR;
        end else if (request[2]) begin
          pick = SOURCE_RESPONSE;
        end else begin
          pick = SOURCE_TRACKER;
        end
      end
      SOURCE_CORRELATOR: begin
        if (request[2]) begin
          pick = SOURCE_RESPONSE;
        end else if (request[0]) begin
          pick = SOURCE_TRACKER;
        end else begin
          pick = SOURCE_CORRELATOR;
        end
      end
      default: begin
        if (request[0]) begin
          pick = SOURCE_TRACKER;
        end else if (request[1]) begin
          pick = SOURCE_CORRELATOR;
        end else begin
          pick = SOURCE_RESPONSE;
        end
      end
    endcase
  end

  // ------------------------------------------------------------------
  // granted source
  always_comb begin
    case (grant_q)
      SOURCE_TRACKER: begin
        word = trk_rpt_data;
        word_last = trk_rpt_last;
      end
      SOURCE_CORRELATOR: begin
        word = acq_rpt_data;
        word_last = acq_rpt_last;
      end
      default: begin
        word = response_data;
        word_last = response_last;
      end
    endcase
  end

  assign transfer = |(request & ready_q);

  // ------------------------------------------------------------------
  // report state

  // cut_q and room_q are the only flops that sample the FIFO's write end,
  // which a clk_sys reset clears at any time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ready_q <= '0;
      drop_q <= 1'b0;
      cut_q <= 1'b0;
      room_q <= 1'b0;
      wait_q <= '0;
      grant_q <= SOURCE_TRACKER;
      served_q <= SOURCE_RESPONSE;
      report_drop <= 1'b0;
    end else begin
      cut_q <= ~fifo_ok;
      room_q <= (fifo_used == 5'd0);
      report_drop <= transfer & word_last & (drop_q | cut_q);

      case (state_q)
        IDLE: begin
          wait_q <= '0;
          if (|request) begin
            grant_q <= pick;
            state_q <= WAIT;
          end
        end

        WAIT: begin
          wait_q <= wait_q + 8'd1;
          if (cut_q || room_q || wait_q == 8'd255) begin
            drop_q <= cut_q | ~room_q;
            ready_q <= 3'b001 << grant_q;
            state_q <= PASS;
          end
        end

        default: begin
          if (transfer && word_last) begin
            ready_q <= '0;
            served_q <= grant_q;
            state_q <= IDLE;
          end

          // The FIFO was cleared under a report, so the rest is discarded. A
          // reset of the minimum length holds the FIFO end in reset until
          // drop_q is set, so no word of the tail can reach it.
          if (cut_q) begin
            drop_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign trk_rpt_ready = ready_q[0];
  assign acq_rpt_ready = ready_q[1];
  assign response_ready = ready_q[2];

  // ------------------------------------------------------------------
  // FIFO write
  assign fifo_write = transfer & ~drop_q;
  assign fifo_publish = word_last;
  assign fifo_data = {word_last, word};

endmodule
