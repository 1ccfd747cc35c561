// Transform engine unit testbench on the real bank memories
`timescale 1ns / 1ps

module tb;
  import trk_pkg::*;

  localparam int JOB_WORDS = 4 + 2 * FFT_POINTS;
  localparam int MAX_JOBS = 32;
  localparam int SOURCE_STAGES = SRC_LATENCY - 1;

  // job start to the first s0_req, the first readout word and the first sync write
  localparam int REQUEST_DELAY = 1;
  localparam int READOUT_DELAY = 1038;
  localparam int SYNC_DELAY = 914;
  localparam int RAW_DISTANCE = 56;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // jobs
  logic [31:0] cases [1 + MAX_JOBS * JOB_WORDS];
  int job_count;
  int errors = 0;
  int passed_jobs = 0;
  int start_cycle [MAX_JOBS];
  logic [1:0] kinds [MAX_JOBS];
  logic aborted [MAX_JOBS];

  function automatic logic [31:0] job_word(int job, int index);
    return cases[1 + job * JOB_WORDS + index];
  endfunction

  function automatic logic [31:0] job_sample(int job, int n);
    return job_word(job, 4 + n);
  endfunction

  function automatic logic [31:0] job_bin(int job, int k);
    return job_word(job, 4 + FFT_POINTS + k);
  endfunction

  function automatic logic [6:0] bitrev7(logic [6:0] value);
    for (int j = 0; j < 7; j++) begin
      bitrev7[j] = value[6 - j];
    end
  endfunction

  // ------------------------------------------------------------------
  // engine on a gated clock, enabled as at the top level
  logic job_start = 1'b0;
  logic [1:0] job_kind = JOB_CHANNEL;
  logic job_ready;
  logic fft_busy;
  logic gate_open;
  logic clk_fft;
  int gated_cycles = 0;

  always_latch begin
    if (!clk) begin
      gate_open = fft_busy | job_start;
    end
  end

  assign clk_fft = clk & gate_open;

  always @(posedge clk) begin
    if (!gate_open) begin
      gated_cycles <= gated_cycles + 1;
    end
  end

  logic s0_req;
  logic [6:0] s0_index;
  logic [31:0] s0_rot_a;
  logic [31:0] s0_rot_b;
  logic [31:0] s0_acq_a;
  logic [31:0] s0_acq_b;
  logic ro_valid;
  logic ro_busy;
  logic [1:0] ro_kind;
  logic [6:0] ro_k;
  logic [31:0] ro_lo;
  logic [31:0] ro_hi;
  logic sync_wr_en;
  logic [7:0] sync_wr_addr;
  logic [31:0] sync_wr_data;

  logic bank0_p0_en;
  logic bank0_p0_we;
  logic [7:0] bank0_p0_addr;
  logic [31:0] bank0_p0_wdata;
  logic [31:0] bank0_p0_rdata;
  logic bank0_p1_en;
  logic [7:0] bank0_p1_addr;
  logic [31:0] bank0_p1_rdata;
  logic bank1_p0_en;
  logic bank1_p0_we;
  logic [7:0] bank1_p0_addr;
  logic [31:0] bank1_p0_wdata;
  logic [31:0] bank1_p0_rdata;
  logic bank1_p1_en;
  logic [7:0] bank1_p1_addr;
  logic [31:0] bank1_p1_rdata;

  trk_fft u_fft (
    .clk(clk_fft),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .busy(fft_busy),
    .job_start(job_start),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .s0_req(s0_req),
    .s0_index(s0_index),
    .s0_rot_a(s0_rot_a),
    .s0_rot_b(s0_rot_b),
    .s0_acq_a(s0_acq_a),
    .s0_acq_b(s0_acq_b),
    .ro_valid(ro_valid),
    .ro_busy(ro_busy),
    .ro_kind(ro_kind),
    .ro_k(ro_k),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .sync_wr_en(sync_wr_en),
    .sync_wr_addr(sync_wr_addr),
    .sync_wr_data(sync_wr_data),
    .bank0_p0_en(bank0_p0_en),
    .bank0_p0_we(bank0_p0_we),
    .bank0_p0_addr(bank0_p0_addr),
    .bank0_p0_wdata(bank0_p0_wdata),
    .bank0_p1_en(bank0_p1_en),
    .bank0_p1_addr(bank0_p1_addr),
    .bank0_p1_rdata(bank0_p1_rdata),
    .bank1_p0_en(bank1_p0_en),
    .bank1_p0_we(bank1_p0_we),
    .bank1_p0_addr(bank1_p0_addr),
    .bank1_p0_wdata(bank1_p0_wdata),
    .bank1_p1_en(bank1_p1_en),
    .bank1_p1_addr(bank1_p1_addr),
    .bank1_p1_rdata(bank1_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_bank0 (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(bank0_p0_en),
    .p0_we(bank0_p0_we),
    .p0_mask(4'hf),
    .p0_addr(bank0_p0_addr),
    .p0_wdata(bank0_p0_wdata),
    .p0_rdata(bank0_p0_rdata),
    .p1_en(bank0_p1_en),
    .p1_addr(bank0_p1_addr),
    .p1_rdata(bank0_p1_rdata)
  );

  trk_sram #(.WORDS(256), .WIDTH(32)) u_bank1 (
    .clk(clk),
    .scan_en(1'b0),
    .p0_en(bank1_p0_en),
    .p0_we(bank1_p0_we),
    .p0_mask(4'hf),
    .p0_addr(bank1_p0_addr),
    .p0_wdata(bank1_p0_wdata),
    .p0_rdata(bank1_p0_rdata),
    .p1_en(bank1_p1_en),
    .p1_addr(bank1_p1_addr),
    .p1_rdata(bank1_p1_rdata)
  );

  // ------------------------------------------------------------------
  // stage-0 sources, SRC_LATENCY cycles from request to data; the bus not
  // in use and every other cycle carry noise
  logic source_valid [SOURCE_STAGES];
  logic [6:0] source_index [SOURCE_STAGES];
  int source_job [SOURCE_STAGES];
  int feeding_job = 0;

  always @(posedge clk) begin
    source_valid[0] <= s0_req;
    source_index[0] <= s0_index;
    source_job[0] <= feeding_job;
    for (int i = 1; i < SOURCE_STAGES; i++) begin
      source_valid[i] <= source_valid[i-1];
      source_index[i] <= source_index[i-1];
      source_job[i] <= source_job[i-1];
    end

    s0_rot_a <= $urandom;
    s0_rot_b <= $urandom;
    s0_acq_a <= $urandom;
    s0_acq_b <= $urandom;
    if (source_valid[SOURCE_STAGES-1]) begin
      if (kinds[source_job[SOURCE_STAGES-1]] == JOB_HYPOTHESIS) begin
        s0_acq_a <= job_sample(source_job[SOURCE_STAGES-1], int'(source_index[SOURCE_STAGES-1]));
        s0_acq_b <= job_sample(source_job[SOURCE_STAGES-1], int'(source_index[SOURCE_STAGES-1]) + 128);
      end else begin
        s0_rot_a <= job_sample(source_job[SOURCE_STAGES-1], int'(source_index[SOURCE_STAGES-1]));
        s0_rot_b <= job_sample(source_job[SOURCE_STAGES-1], int'(source_index[SOURCE_STAGES-1]) + 128);
      end
    end
  end

  // requests come once a cycle in order right after the start
  int request_next = 0;

  always @(posedge clk) begin
    if (rst_n && s0_req) begin
      if (int'(s0_index) != request_next || cycle != start_cycle[feeding_job] + REQUEST_DELAY + request_next) begin
        $error("job %0d: request %0d in cycle %0d, expected request %0d", feeding_job, s0_index, cycle, request_next);
        errors++;
      end
      request_next = (request_next + 1) % 128;
    end
  end

  // ------------------------------------------------------------------
  // readout checks
  int readout_jobs [$];
  int readout_word = 0;
  int readout_words = 0;

  always @(posedge clk) begin
    if (rst_n && ro_valid) begin
      automatic int job = readout_jobs.size() > 0 ? readout_jobs[0] : -1;
      automatic logic [6:0] k = bitrev7(7'(readout_word));
      if (job < 0) begin
        $error("readout word with no job in flight");
        errors++;
      end else if (cycle != start_cycle[job] + READOUT_DELAY + readout_word || ro_k != k
                   || ro_kind != kinds[job] || ro_lo != job_bin(job, int'(k))
                   || ro_hi != job_bin(job, int'(k) + 128)) begin
        $error("job %0d readout word %0d: k %0d lo %08x hi %08x, expected k %0d lo %08x hi %08x in cycle %0d",
               job, readout_word, ro_k, ro_lo, ro_hi, k, job_bin(job, int'(k)), job_bin(job, int'(k) + 128),
               start_cycle[job] + READOUT_DELAY + readout_word);
        errors++;
      end
      readout_words++;
      readout_word++;
      if (readout_word == 128) begin
        readout_word = 0;
        void'(readout_jobs.pop_front());
        passed_jobs++;
      end
    end
  end

  // ------------------------------------------------------------------
  // sync spectrum checks, each bin written once in a pair of cycles
  int sync_jobs [$];
  int sync_count = 0;
  int sync_words = 0;
  logic [255:0] sync_seen = '0;

  always @(posedge clk) begin
    if (rst_n && sync_wr_en) begin
      automatic int job = sync_jobs.size() > 0 ? sync_jobs[0] : -1;
      automatic int pair = sync_count / 2;
      automatic logic [7:0] bin = {sync_wr_addr[7], bitrev7(7'(pair))};
      if (job < 0) begin
        $error("sync write with no job in flight");
        errors++;
      end else if (cycle != start_cycle[job] + SYNC_DELAY + sync_count || sync_wr_addr != bin
                   || sync_wr_addr[7] != sync_count[0] || sync_seen[sync_wr_addr]
                   || sync_wr_data != job_bin(job, int'(sync_wr_addr))) begin
        $error("job %0d sync write %0d: bin %0d data %08x, expected %08x", job, sync_count, sync_wr_addr,
               sync_wr_data, job_bin(job, int'(sync_wr_addr)));
        errors++;
      end
      sync_seen[sync_wr_addr] = 1'b1;
      sync_words++;
      sync_count++;
      if (sync_count == 256) begin
        sync_count = 0;
        sync_seen = '0;
        void'(sync_jobs.pop_front());
        passed_jobs++;
      end
    end
  end

  // ------------------------------------------------------------------
  // read-after-write distance on both banks
  int last_write [2][256];
  int raw_minimum = 1 << 30;

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) begin
        last_write[bank][word] = -1;
      end
    end
  end

  task automatic check_read(int bank, logic [7:0] word);
    if (last_write[bank][word] < 0) begin
      $error("bank %0d word %0d read before any write", bank, word);
      errors++;
    end else begin
      if (cycle - last_write[bank][word] < raw_minimum) begin
        raw_minimum = cycle - last_write[bank][word];
      end
      if (cycle - last_write[bank][word] < RAW_DISTANCE) begin
        $error("bank %0d word %0d read %0d cycles after its write", bank, word, cycle - last_write[bank][word]);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (bank0_p1_en) begin
      check_read(0, bank0_p1_addr);
    end
    if (bank1_p1_en) begin
      check_read(1, bank1_p1_addr);
    end
    if (bank0_p0_en) begin
      last_write[0][bank0_p0_addr] = cycle;
    end
    if (bank1_p0_en) begin
      last_write[1][bank1_p0_addr] = cycle;
    end
  end

  // ------------------------------------------------------------------
  // job sequence
  initial begin
    string path;
    int gap;
    int reset_after;
    int interval;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file given");
    end
    $readmemh(path, cases);
    job_count = int'(cases[0]);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int job = 0; job < job_count; job++) begin
      kinds[job] = job_word(job, 0)[1:0];
      gap = int'(job_word(job, 1));
      reset_after = int'(job_word(job, 2));
      aborted[job] = 1'b0;

      while (!job_ready) begin
        @(negedge clk);
      end
      repeat (gap) @(negedge clk);

      // the engine takes a job as soon as the last one's final slot is 10 cycles away
      if (job > 0 && !aborted[job-1] && gap == 0) begin
        interval = (kinds[job-1] == JOB_SYNC) ? 1152 : 1024;
        if (cycle - start_cycle[job-1] != interval) begin
          $error("job %0d started %0d cycles after job %0d, expected %0d", job, cycle - start_cycle[job-1],
                 job - 1, interval);
          errors++;
        end
      end

      job_start = 1'b1;
      job_kind = kinds[job];
      start_cycle[job] = cycle;
      feeding_job = job;
      if (kinds[job] == JOB_SYNC) begin
        sync_jobs.push_back(job);
      end else begin
        readout_jobs.push_back(job);
      end
      @(negedge clk);
      job_start = 1'b0;

      if (reset_after > 0) begin
        repeat (reset_after - 1) @(negedge clk);
        rst_n = 1'b0;
        aborted[job] = 1'b1;
        if (kinds[job] == JOB_SYNC) begin
          void'(sync_jobs.pop_back());
        end else begin
          void'(readout_jobs.pop_back());
        end
        passed_jobs++;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end

    while (fft_busy || readout_jobs.size() > 0 || sync_jobs.size() > 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (!job_ready || ro_busy) begin
      $error("engine not idle at the end");
      errors++;
    end
    $display("readout words %0d, sync words %0d, closest re-read %0d cycles after its write, clock gated %0d of %0d cycles",
             readout_words, sync_words, raw_minimum, gated_cycles, cycle);
    $display("fft: %0d passed, %0d failed", errors == 0 ? passed_jobs : 0, errors == 0 ? 0 : job_count);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "timeout in cycle %0d", cycle);
  end

endmodule
