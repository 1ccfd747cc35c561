// Configuration packet collector on clk_dsp. Words from the input FIFO are
// gathered into a 16-word buffer until the packet's last word or its 16th,
// and the packet is then checked as a whole. A good packet is held for the
// applier, a bad one is dropped and counted, and a packet still incomplete
// when the FIFO is cleared is dropped without a count.
module trk_port_collect
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fifo_valid,
  input  logic [32:0] fifo_data,
  input  logic fifo_ok,
  output logic fifo_ready,
  output logic alive,

  output logic packet_valid,
  input  logic packet_done,
  input  logic [3:0] read_index,
  output logic [31:0] read_word,
  output logic packet_error
);

  logic word_valid_q;
  logic [32:0] word_q;
  logic cut_q;
  logic held_q;
  logic [3:0] count_q;
  logic [31:0] buffer [16];

  logic consume;
  logic accept;
  logic [31:22] header;
  logic [3:0] opcode;
  logic [3:0] size;
  logic [1:0] target;
  logic header_ok;
  logic [3:0] final_index;
  logic ends;
  logic good;

  // ------------------------------------------------------------------
  // input stage
  assign consume = word_valid_q & ~held_q;
  assign accept = ~word_valid_q | consume;
  assign fifo_ready = accept;

  // Only word_valid_q, cut_q and alive sample signals that a FIFO reset
  // clears at any time, so the rest of the collector never sees them change
  // within a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      cut_q <= 1'b0;
      alive <= 1'b0;
    end else begin
      cut_q <= ~fifo_ok;
      alive <= fifo_ok;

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
  // checks
  assign header = (count_q == 4'd0) ? word_q[31:22] : buffer[0][31:22];
  assign opcode = header[31:28];
  assign size = header[27:24];
  assign target = header[23:22];

  assign header_ok = (size != 4'd0)
                   & ((opcode == OPCODE_WRITE)
                   | ((opcode == OPCODE_READ) & (target == TARGET_REGISTERS)));
  assign final_index = (opcode == OPCODE_WRITE) ? size : 4'd0;

  assign ends = word_q[32] | (count_q == 4'd15);
  assign good = header_ok & word_q[32] & (count_q == final_index);

  // ------------------------------------------------------------------
  // collection, one clock gate for each word
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic word_clk;
    logic [31:0] stored;

    trk_clock_gate u_cg (
      .clk(clk),
      .en(consume & (count_q == 4'(word))),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= word_q[31:0];
    end

    assign buffer[word] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      count_q <= '0;
      packet_error <= 1'b0;
    end else begin
      packet_error <= consume & ends & ~good;

      if (cut_q && !held_q) begin
        count_q <= '0;
      end else if (consume && ends) begin
        count_q <= '0;
      end else if (consume) begin
        count_q <= count_q + 4'd1;
      end

      if (consume && ends) begin
        held_q <= good;
      end else if (packet_done) begin
        held_q <= 1'b0;
      end
    end
  end

  assign packet_valid = held_q;
  assign read_word = buffer[read_index];

endmodule
