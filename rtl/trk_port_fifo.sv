// Asynchronous FIFO of 16 words with Gray-coded pointers. The write end
// shows the reader only words up to the end of the last whole packet
// (wr_publish), and it walks its published pointer there one step a cycle so
// that the synchronized Gray code never changes in more than one bit. The
// read end moves each word into an output register before handing it on.
module trk_port_fifo (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic scan_en,
  input  logic wr_en,
  input  logic wr_publish,
  input  logic [32:0] wr_data,
  output logic wr_ok,
  output logic [4:0] wr_used,

  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_ready,
  output logic rd_valid,
  output logic [32:0] rd_data,
  output logic rd_ok
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [32:0] storage [16];

  logic [4:0] wr_pointer;
  logic [4:0] wr_commit;
  logic [4:0] wr_shown;
  logic [4:0] wr_shown_next;
  logic [4:0] wr_shown_gray;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_seen;

  logic [4:0] rd_pointer;
  logic [4:0] rd_pointer_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_sync;
  logic available;
  logic load;

  // ------------------------------------------------------------------
  // write end, one clock gate for each word
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic word_clk;
    logic [32:0] stored;

    trk_clock_gate u_cg (
      .clk(wr_clk),
      .en(wr_en & (wr_pointer[3:0] == 4'(word))),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= wr_data;
    end

    assign storage[word] = stored;
  end

  assign wr_shown_next = wr_shown + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ok <= 1'b0;
      wr_pointer <= '0;
      wr_commit <= '0;
      wr_shown <= '0;
      wr_shown_gray <= '0;
    end else begin
      wr_ok <= 1'b1;

      if (wr_en) begin
        wr_pointer <= wr_pointer + 5'd1;
        no_overflow: assert (wr_used != 5'd16);
      end

      if (wr_en && wr_publish) begin
        wr_commit <= wr_pointer + 5'd1;
      end

      // published pointer, one step a cycle
      if (wr_shown != wr_commit) begin
        wr_shown <= wr_shown_next;
        wr_shown_gray <= to_gray(wr_shown_next);
      end
    end
  end

  trk_sync #(.WIDTH(5)) u_sync_read (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // written words the reader has not freed, published or not
  assign rd_seen = to_binary(rd_gray_sync);
  assign wr_used = wr_pointer - rd_seen;

  // ------------------------------------------------------------------
  // read end
  trk_sync #(.WIDTH(5)) u_sync_write (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_shown_gray),
    .q(wr_gray_sync)
  );

  assign available = (rd_gray != wr_gray_sync);
  assign load = available & (rd_ready | ~rd_valid);
  assign rd_pointer_next = rd_pointer + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ok <= 1'b0;
      rd_valid <= 1'b0;
      rd_pointer <= '0;
      rd_gray <= '0;
    end else begin
      rd_ok <= 1'b1;

      if (load) begin
        rd_valid <= 1'b1;
        rd_pointer <= rd_pointer_next;
        rd_gray <= to_gray(rd_pointer_next);
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= storage[rd_pointer[3:0]];
    end
  end

endmodule
