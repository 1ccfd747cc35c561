// Report output on clk_sys. Each report is copied whole from the output FIFO
// into a 16-word buffer before its first word is offered on pkt_out. The
// buffer and the pin registers are reset by rst_sys_n alone, so a report that
// has begun on pkt_out is finished even if the FIFO is cleared under it. The
// next report is copied in while the last word of the previous one waits.
module trk_port_outbuf (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fifo_valid,
  input  logic [32:0] fifo_data,
  input  logic fifo_ok,
  output logic fifo_ready,

  output logic pkt_out_valid,
  input  logic pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_last,

  input  logic irq_enable,
  output logic irq
);

  logic word_valid_q;
  logic [32:0] word_q;
  logic cut_q;
  logic full_q;
  logic [3:0] fill_q;
  logic [3:0] final_q;
  logic [3:0] send_q;
  logic [31:0] buffer [16];
  logic irq_enable_sync;

  logic consume;
  logic accept;
  logic ends;
  logic taken;
  logic load;

  // ------------------------------------------------------------------
  // input stage
  assign consume = word_valid_q & ~full_q;
  assign accept = ~word_valid_q | consume;
  assign fifo_ready = accept;

  // only word_valid_q, cut_q and irq sample signals that a FIFO reset
  // clears at any time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      cut_q <= 1'b0;
    end else begin
      cut_q <= ~fifo_ok;

      if (cut_q) begin
        word_valid_q <= 1'b0;
      end else if (accept) begin
        word_valid_q <= fifo_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_q <= fifo_data;
    end
  end

  // ------------------------------------------------------------------
  // copy into the buffer
  assign ends = word_q[32] | (fill_q == 4'd15);

  for (genvar word = 0; word < 16; word++) begin : g_word
    logic word_clk;
    logic [31:0] stored;

    trk_clock_gate u_cg (
      .clk(clk),
      .en(consume & (fill_q == 4'(word))),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= word_q[31:0];
    end

    assign buffer[word] = stored;
  end

  // ------------------------------------------------------------------
  // offer on pkt_out
  assign taken = pkt_out_valid & pkt_out_ready;
  assign load = full_q & (~pkt_out_valid | taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      fill_q <= '0;
      final_q <= '0;
      send_q <= '0;
      pkt_out_valid <= 1'b0;
      pkt_out_data <= '0;
      pkt_out_last <= 1'b0;
    end else begin
      if (cut_q && !full_q) begin
        fill_q <= '0;
      end else if (consume && ends) begin
        fill_q <= '0;
      end else if (consume) begin
        fill_q <= fill_q + 4'd1;
      end

      if (consume && ends) begin
        full_q <= 1'b1;
        final_q <= fill_q;
        send_q <= '0;
      end else if (load) begin
        send_q <= send_q + 4'd1;
        if (send_q == final_q) begin
          full_q <= 1'b0;
        end
      end

      if (load) begin
        pkt_out_valid <= 1'b1;
        pkt_out_data <= buffer[send_q];
        pkt_out_last <= (send_q == final_q);
      end else if (taken) begin
        pkt_out_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // interrupt
  trk_sync u_sync_irq_enable (
    .clk(clk),
    .rst_n(rst_n),
    .d(irq_enable),
    .q(irq_enable_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable_sync & (pkt_out_valid | full_q | (fill_q != 4'd0) | word_valid_q | fifo_valid);
    end
  end

endmodule
