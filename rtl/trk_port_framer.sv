// Configuration stream input on clk_sys. The pins are registered, each word
// goes into the input FIFO, and the FIFO is told to publish at the packet's
// last word or at its 16th, whichever comes first. The framing is reset by
// rst_sys_n alone: when the FIFO is cleared with a packet open, the rest of
// that packet up to and including its last word is discarded.
module trk_port_framer (
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_rst_n,

  input  logic pkt_in_valid,
  output logic pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_last,

  input  logic dsp_alive,
  input  logic fifo_ok,
  input  logic [4:0] fifo_used,
  output logic fifo_write,
  output logic fifo_publish,
  output logic [32:0] fifo_data
);

  logic in_valid_q;
  logic in_ready_q;
  logic [31:0] in_data_q;
  logic in_last_q;
  logic ready_q;
  logic dsp_alive_sync;

  logic framer_ok_q;
  logic cut_q;
  logic open_q;
  logic discard_q;
  logic [3:0] count_q;

  logic take;
  logic keep;
  logic open_next;
  logic [5:0] pending;
  logic room;

  // pin registers
  always_ff @(posedge clk) begin
    in_data_q <= pkt_in_data;
    in_last_q <= pkt_in_last;
  end

  // ready is sampled beside valid, so a transfer is seen exactly as the
  // sender saw it even when a FIFO reset clears ready in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= pkt_in_valid;
      in_ready_q <= ready_q;
    end
  end

  assign take = in_valid_q & in_ready_q;

  // ------------------------------------------------------------------
  // framing
  assign keep = take & ~discard_q;
  assign open_next = take ? ~in_last_q : open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_ok_q <= 1'b0;
      cut_q <= 1'b0;
      open_q <= 1'b0;
      discard_q <= 1'b0;
      count_q <= '0;
    end else begin
      framer_ok_q <= 1'b1;
      cut_q <= ~fifo_ok;
      open_q <= open_next;

      if (take && in_last_q) begin
        discard_q <= 1'b0;
      end else if (cut_q && open_next) begin
        discard_q <= 1'b1;
      end else if (keep && count_q == 4'd15) begin
        discard_q <= 1'b1;
      end

      // the 16th word wraps the count, as it ends the packet
      if (cut_q || (take && in_last_q)) begin
        count_q <= '0;
      end else if (keep) begin
        count_q <= count_q + 4'd1;
      end
    end
  end

  assign fifo_write = keep;
  assign fifo_publish = in_last_q | (count_q == 4'd15);
  assign fifo_data = {in_last_q, in_data_q};

  // ------------------------------------------------------------------
  // ready
  trk_sync u_sync_alive (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .d(dsp_alive),
    .q(dsp_alive_sync)
  );

  // room for the word in the pin registers, one that may be on the pins now
  // and one more
  assign pending = {1'b0, fifo_used} + {5'd0, take} + {5'd0, ready_q};
  assign room = (pending <= 6'd15);

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= dsp_alive_sync & framer_ok_q & room;
    end
  end

  assign pkt_in_ready = ready_q;

endmodule
