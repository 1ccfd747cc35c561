// Run races: TRACK register writes aimed at successive cycles of tracker updates
module tb_test_races;
  import tb_mouflon_pkg::*;

  localparam int RACE_DEPTH = 4096;
  localparam int MAX_RUNS = 32;
  localparam int HEAD_WORDS = 5;

  // NAME_races.hex: run count, per-channel runs, both outcomes wanted, write count, raced updates, then
  // first entry, entry count, old and new outcomes of each run, then sample, cycles, address and value
  // of each write
  logic [31:0] races [RACE_DEPTH];
  int runs;
  bit per_channel;
  bit both_outcomes;
  int write_count;
  int raced;

  // model runs that agree with every report so far, for each channel or, with per_channel clear, for all
  bit alive [16][MAX_RUNS];
  bit broken [16];
  int entry_of [longint];
  bit seen [int];
  bit collecting;
  int received;
  int late_writes;

  function automatic int run_word(int run, int which);
    return int'(races[HEAD_WORDS + 4 * run + which]);
  endfunction

  function automatic int write_word(int index, int which);
    return int'(races[HEAD_WORDS + 4 * runs + 4 * index + which]);
  endfunction

  function automatic int group_of(int channel);
    return per_channel ? channel : 0;
  endfunction

  function automatic string words_text(logic [31:0] words [6]);
    return $sformatf("%h %h %h %h %h %h", words[0], words[1], words[2], words[3], words[4], words[5]);
  endfunction

  // A report must equal the report of some model run that matched every earlier report of its group.
  task automatic check_report(report_t report);
    int channel;
    int group;
    int key;
    int left;
    logic [31:0] seen_words [6];
    channel = int'(report.words[0][23:20]);
    group = group_of(channel);
    key = tb_mouflon_trk.report_key(report.words[0]);
    received++;
    for (int w = 0; w < 6; w++) begin
      seen_words[w] = report.words[w];
    end
    if (seen.exists(key)) begin
      tb_mouflon_trk.fail($sformatf("channel %0d reported period %0d twice", channel, report.words[0][15:0]));
    end
    seen[key] = 1'b1;
    if (broken[group]) begin
      return;
    end

    left = 0;
    for (int run = 0; run < runs; run++) begin
      int entry;
      bit same;
      if (!alive[group][run]) begin
        continue;
      end
      if (!entry_of.exists({32'(run), 32'(key)})) begin
        alive[group][run] = 1'b0;
        continue;
      end
      entry = entry_of[{32'(run), 32'(key)}];
      same = 1'b1;
      for (int w = 0; w < 6; w++) begin
        same &= (report.words[w] === tb_mouflon_trk.expected[8 * entry + w]);
      end
      alive[group][run] = same;
      left += int'(same);
    end
    if (left > 0) begin
      return;
    end

    // neither value explains it: show what each run that was still open gives
    broken[group] = 1'b1;
    tb_mouflon_trk.fail($sformatf("channel %0d period %0d report %s matches the model with neither the old nor the new register value",
                                  channel, report.words[0][15:0], words_text(seen_words)));
    for (int run = 0; run < runs; run++) begin
      if (entry_of.exists({32'(run), 32'(key)})) begin
        int entry;
        logic [31:0] words [6];
        entry = entry_of[{32'(run), 32'(key)}];
        for (int w = 0; w < 6; w++) begin
          words[w] = tb_mouflon_trk.expected[8 * entry + w];
        end
        tb_mouflon_trk.note($sformatf("model run %0d gives %s", run, words_text(words)));
      end
    end
  endtask

  task automatic collect();
    report_t report;
    while (collecting) begin
      @(posedge tb_mouflon_trk.clk_sys);
      while (tb_mouflon_trk.u_reports.take(REPORT_CHANNEL, report)) begin
        check_report(report);
      end
    end
  endtask

  // Each write is made a number of clk_dsp cycles after a sample is sent.
  task automatic send_writes();
    for (int i = 0; i < write_count; i++) begin
      longint sample;
      sample = longint'(write_word(i, 0));
      if (tb_mouflon_trk.u_samples.sent > sample + 1) begin
        late_writes++;
      end
      tb_mouflon_trk.wait_samples(sample + 1);
      tb_mouflon_trk.wait_dsp(write_word(i, 1));
      tb_mouflon_trk.write_register(16'(write_word(i, 2)), 32'(write_word(i, 3)));
    end
  endtask

  // A group passes if some run that agrees with all its reports has had every one of them.
  function automatic bit complete(int group, int run, int first_period, int last_period);
    for (int i = 0; i < run_word(run, 1); i++) begin
      int entry;
      int period;
      entry = run_word(run, 0) + i;
      period = int'(tb_mouflon_trk.expected[8 * entry][15:0]);
      if (group_of(int'(tb_mouflon_trk.expected[8 * entry][23:20])) != group) begin
        continue;
      end
      if (period >= first_period && period <= last_period && !tb_mouflon_trk.expected[8 * entry + 7][0]
          && !seen.exists(tb_mouflon_trk.report_key(tb_mouflon_trk.expected[8 * entry]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    int groups;
    int old_outcomes;
    int new_outcomes;
    int first_period;
    int last_period;

    tb_mouflon_trk.load_case(name);
    $readmemh({"tests/cases/bench/", name, "_races.hex"}, races);
    runs = int'(races[0]);
    per_channel = races[1][0];
    both_outcomes = races[2][0];
    write_count = int'(races[3]);
    raced = int'(races[4]);
    tb_mouflon_trk.check(runs > 0 && runs <= MAX_RUNS && HEAD_WORDS + 4 * (runs + write_count) <= RACE_DEPTH,
                         $sformatf("%s_races.hex gives %0d runs and %0d writes", name, runs, write_count));
    entry_of.delete();
    seen.delete();
    for (int run = 0; run < runs; run++) begin
      for (int i = 0; i < run_word(run, 1); i++) begin
        entry_of[{32'(run), 32'(tb_mouflon_trk.report_key(tb_mouflon_trk.expected[8 * (run_word(run, 0) + i)]))}] =
          run_word(run, 0) + i;
      end
    end
    for (int g = 0; g < 16; g++) begin
      broken[g] = 1'b0;
      for (int run = 0; run < MAX_RUNS; run++) begin
        alive[g][run] = run < runs;
      end
    end
    received = 0;
    late_writes = 0;
    tb_mouflon_trk.u_packets.gap_percent = 0;

    tb_mouflon_trk.reset_both(4);
    tb_mouflon_trk.wait_sys(8);
    tb_mouflon_trk.send_config(0, int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_CONFIG_WORDS]));
    tb_mouflon_trk.expect_register(REG_CTRL, CTRL_RUN, "CTRL after the configuration");
    collecting = 1'b1;
    tb_mouflon_trk.u_samples.start();
    fork
      collect();
      begin
        send_writes();
        tb_mouflon_trk.wait_samples(longint'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_SAMPLES]));
        tb_mouflon_trk.u_samples.stop();
        tb_mouflon_trk.wait_dsp(2 * 2304);
        collecting = 1'b0;
      end
    join
    tb_mouflon_trk.check(late_writes == 0, $sformatf("%0d writes of %s came after their sample", late_writes, name));

    // every group ends with a run that gave all its reports, and the sweep saw both outcomes
    first_period = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_FIRST_PERIOD]);
    last_period = int'(tb_mouflon_trk.params[tb_mouflon_trk.PARAM_LAST_PERIOD]);
    groups = per_channel ? 16 : 1;
    old_outcomes = 0;
    new_outcomes = 0;
    for (int g = 0; g < groups; g++) begin
      int fewest_old;
      int fewest_new;
      bit whole;
      if (broken[g]) begin
        continue;
      end
      whole = 1'b0;
      fewest_old = raced;
      fewest_new = raced;
      for (int run = 0; run < runs; run++) begin
        if (alive[g][run] && complete(g, run, first_period, last_period)) begin
          whole = 1'b1;
          fewest_old = (run_word(run, 2) < fewest_old) ? run_word(run, 2) : fewest_old;
          fewest_new = (run_word(run, 3) < fewest_new) ? run_word(run, 3) : fewest_new;
        end
      end
      if (!whole) begin
        tb_mouflon_trk.fail($sformatf("%s: the reports of %s %0d match no model run whole", name,
                                      per_channel ? "channel" : "group", g));
      end else begin
        old_outcomes += fewest_old;
        new_outcomes += fewest_new;
      end
    end
    if (both_outcomes) begin
      tb_mouflon_trk.check(old_outcomes > 0 && new_outcomes > 0,
                           $sformatf("%s: the sweep shows %0d updates with the old value and %0d with the new one",
                                     name, old_outcomes, new_outcomes));
    end
    tb_mouflon_trk.note($sformatf("%s: %0d reports, %0d raced updates, at least %0d took the old value and %0d the new one",
                                  name, received, raced, old_outcomes, new_outcomes));
  endtask

  task automatic run();
    run_case("race_aiding");
    run_case("race_gains");
    run_case("race_lock");
    run_case("race_pullin_1");
    run_case("race_pullin_2");
    run_case("race_pullin_3");
  endtask

endmodule
