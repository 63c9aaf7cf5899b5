`timescale 1ns / 1ps

package ete_bench_pkg;

  localparam int FILE_DEPTH = 262144;
  localparam int MAX_REPORTS = 25;

  localparam int FLAG_DROPS = 0;
  localparam int FLAG_PREFIX = 1;
  localparam int FLAG_STATUS_MIN = 2;

  // partition result words or top record words
  typedef enum {PARTITION_RESULTS, TOP_RECORDS} result_bus_t;

  result_bus_t result_bus = PARTITION_RESULTS;
  bit report_cycle = 0;
  longint cycle;

  string test_name;
  int errors;

  // reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      if (report_cycle)
        $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
      else
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
    if (errors == MAX_REPORTS)
      $display("further failures are counted only");
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic string unit();
    return result_bus == TOP_RECORDS ? "record" : "result";
  endfunction

  function automatic string result_file();
    return result_bus == TOP_RECORDS ? "rec.hex" : "res.hex";
  endfunction

  function automatic string result_text(input logic [31:0] first, input logic [31:0] second);
    if (result_bus == TOP_RECORDS)
      return $sformatf("%h %h (partition %0d, time %0d, hits %0d, pairs %0d, score %0d)", first, second,
                       first[29:28], first[15:0], first[25:20], second[29:23], second[13:0]);
    return $sformatf("%h %h (time %0d, hits %0d, caps %b, score %0d, pairs %0d)", first, second, first[17:0],
                     first[23:18], first[25:24], second[13:0], second[20:14]);
  endfunction

  function automatic int unsigned case_seed();
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + int'(test_name[i]);
    end
    if (seed == 0)
      seed = 1;
    return seed;
  endfunction

  // case files

  logic [63:0] file_words [FILE_DEPTH];

  task automatic read_case(input string suffix, input bit need_entries, output int count);
    string path;
    int handle;
    path = {"tests/cases/", test_name, ".", suffix};
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < FILE_DEPTH; i++)
      file_words[i] = 64'h8000_0000_0000_0000;
    $readmemh(path, file_words);
    if (file_words[0][63]) begin
      fail($sformatf("case file %s is empty", path));
      return;
    end
    if (file_words[0] > 64'(FILE_DEPTH - 2)) begin
      fail($sformatf("case file %s: count %0d is beyond the bench's %0d", path, file_words[0], FILE_DEPTH - 2));
      return;
    end
    count = int'(file_words[0]);
    for (int i = 1; i <= count; i++) begin
      if (file_words[i][63]) begin
        fail($sformatf("case file %s holds %0d entries, its count says %0d", path, i - 1, count));
        count = i - 1;
        break;
      end
    end
    if (!file_words[count + 1][63])
      fail($sformatf("case file %s holds more entries than its count %0d", path, count));
    if (need_entries && count == 0)
      fail($sformatf("case file %s has no entries", path));
  endtask

  // expected results by phase

  logic [31:0] expect_first [$];
  logic [31:0] expect_second [$];
  int phase_number [$];
  int phase_start [$];
  int phase_end [$];
  int phase_pointer [$];
  logic [31:0] status_expect [$];
  int info_expected;
  int info_seeds;
  int info_flags;
  bit drops_allowed;
  bit prefix_only;
  bit status_minimum;

  task automatic start_results();
    phase_number.push_back(0);
    phase_start.push_back(0);
  endtask

  task automatic expect_marker(input int line, input int number, input bit have_first);
    if (number == 0 && phase_number.size() == 1 && expect_first.size() == 0)
      return;
    if (have_first)
      fail($sformatf("%s line %0d: phase marker inside a %s", result_file(), line, unit()));
    if (number <= phase_number[phase_number.size() - 1])
      fail($sformatf("%s line %0d: phase %0d does not follow phase %0d", result_file(), line, number,
                     phase_number[phase_number.size() - 1]));
    phase_end.push_back(expect_first.size());
    phase_number.push_back(number);
    phase_start.push_back(expect_first.size());
  endtask

  task automatic expect_first_word(input int line, input logic [31:0] word, inout bit have_first);
    if (have_first)
      fail($sformatf("%s line %0d: first word follows a first word", result_file(), line));
    expect_first.push_back(word);
    have_first = 1;
  endtask

  task automatic expect_second_word(input int line, input logic [31:0] word, inout bit have_first);
    if (!have_first)
      fail($sformatf("%s line %0d: second word without a first word", result_file(), line));
    else
      expect_second.push_back(word);
    have_first = 0;
  endtask

  task automatic end_results(input bit have_first);
    if (have_first) begin
      fail($sformatf("%s ends inside a %s", result_file(), unit()));
      void'(expect_first.pop_back());
    end
    phase_end.push_back(expect_first.size());
    foreach (phase_start[p])
      phase_pointer.push_back(phase_start[p]);
  endtask

  task automatic read_info();
    int count;
    read_case("info.hex", 1, count);
    if (count < 3) begin
      fail("info.hex holds fewer than three numbers");
    end else begin
      info_expected = int'(file_words[1][31:0]);
      info_seeds = int'(file_words[2][31:0]);
      info_flags = int'(file_words[3][31:0]);
    end
    drops_allowed = info_flags[FLAG_DROPS];
    prefix_only = info_flags[FLAG_PREFIX];
    status_minimum = info_flags[FLAG_STATUS_MIN];
    if (info_expected != expect_first.size())
      fail($sformatf("info.hex gives %0d %ss, %s holds %0d", info_expected, unit(), result_file(),
                     expect_first.size()));
  endtask

  // scoreboard

  int receive_phase;
  int barrier_index;
  bit pending;
  logic [31:0] pending_word;
  int skipped;
  int lost;
  longint words_received;

  task automatic clear_results();
    expect_first.delete();
    expect_second.delete();
    phase_number.delete();
    phase_start.delete();
    phase_end.delete();
    phase_pointer.delete();
    status_expect.delete();
    info_expected = 0;
    info_seeds = 0;
    info_flags = 0;
    receive_phase = 0;
    barrier_index = 0;
    pending = 0;
    pending_word = '0;
    skipped = 0;
    lost = 0;
    words_received = 0;
  endtask

  function automatic int phase_index(input int number);
    int index;
    index = -1;
    foreach (phase_number[p])
      if (phase_number[p] <= number)
        index = p;
    return index;
  endfunction

  function automatic bit expected_at(input int i, input logic [31:0] first, input logic [31:0] second,
                                     input bit first_only);
    return expect_first[i] == first && (first_only || expect_second[i] == second);
  endfunction

  task automatic note_loss(input int phase, input int first_missing, input int count, input string reason);
    if (count <= 0)
      return;
    if (prefix_only)
      lost += count;
    else if (drops_allowed)
      skipped += count;
    else
      fail($sformatf("phase %0d: %0d %ss %s, first %s", phase_number[phase], count, unit(), reason,
                     result_text(expect_first[first_missing], expect_second[first_missing])));
  endtask

  task automatic close_phase(input int phase);
    note_loss(phase, phase_pointer[phase], phase_end[phase] - phase_pointer[phase], "lost at a phase change");
    phase_pointer[phase] = phase_end[phase];
  endtask

  function automatic int find_result(input int phase, input logic [31:0] first, input logic [31:0] second,
                                     input bit first_only);
    int last;
    last = drops_allowed ? phase_end[phase] - 1 : phase_pointer[phase];
    for (int i = phase_pointer[phase]; i <= last && i < phase_end[phase]; i++)
      if (expected_at(i, first, second, first_only))
        return i;
    return -1;
  endfunction

  // Phases from the receive phase up to the stimulus phase are searched in
  // order. Those before the reset barrier are passed over unless the word
  // was offered across the reset.
  task automatic match_expected(input int stim_index, input logic [31:0] first, input logic [31:0] second,
                                input bit first_only, input bit old_ok, output bit done);
    done = 1;
    for (int p = receive_phase; p < phase_number.size() && p <= stim_index; p++) begin
      int index;
      if (p < barrier_index && !old_ok)
        continue;
      index = find_result(p, first, second, first_only);
      if (index >= 0) begin
        for (int q = receive_phase; q < p; q++)
          close_phase(q);
        skipped += index - phase_pointer[p];
        phase_pointer[p] = index + 1;
        receive_phase = p;
        if (first_only)
          note_loss(p, index, 1, "cut by a reset");
        return;
      end
    end
    for (int p = 0; p < phase_number.size(); p++)
      for (int i = phase_start[p]; i < phase_pointer[p]; i++)
        if (expected_at(i, first, second, first_only)) begin
          fail($sformatf("duplicate or late %s of phase %0d: %s", unit(), phase_number[p], result_text(first, second)));
          return;
        end
    done = 0;
  endtask

  function automatic int unreached_phase(input int limit, input logic [31:0] first, input logic [31:0] second,
                                         input bit first_only);
    for (int p = 0; p < limit && p < phase_number.size(); p++)
      for (int i = phase_pointer[p]; i < phase_end[p]; i++)
        if (expected_at(i, first, second, first_only))
          return p;
    return -1;
  endfunction

  task automatic match_later(input logic [31:0] first, input logic [31:0] second, input bit first_only,
                             output bit done);
    done = 0;
    if (first_only || receive_phase >= phase_number.size())
      return;
    for (int i = phase_pointer[receive_phase] + 1; i < phase_end[receive_phase]; i++)
      if (expected_at(i, first, second, 0)) begin
        fail($sformatf("%0d %ss missing before %s, first missing %s", i - phase_pointer[receive_phase], unit(),
                       result_text(first, second), result_text(expect_first[phase_pointer[receive_phase]],
                       expect_second[phase_pointer[receive_phase]])));
        phase_pointer[receive_phase] = i + 1;
        done = 1;
        return;
      end
  endtask

  task automatic report_unexpected(input logic [31:0] first, input logic [31:0] second);
    if (receive_phase < phase_number.size() && phase_pointer[receive_phase] < phase_end[receive_phase])
      fail($sformatf("%s %s, expected %s", unit(), result_text(first, second),
                     result_text(expect_first[phase_pointer[receive_phase]],
                                 expect_second[phase_pointer[receive_phase]])));
    else
      fail($sformatf("unexpected %s %s", unit(), result_text(first, second)));
  endtask

  function automatic bit results_arrived();
    if (pending)
      return 0;
    for (int p = receive_phase; p < phase_number.size(); p++)
      if (phase_pointer[p] != phase_end[p])
        return 0;
    return 1;
  endfunction

  // end of case

  task automatic check_results();
    if (pending)
      fail($sformatf("first word %h never got its second word", pending_word));
    for (int p = receive_phase; p < phase_number.size() - 1; p++)
      close_phase(p);
    if (phase_number.size() > 0) begin
      int last;
      int missing;
      last = phase_number.size() - 1;
      missing = phase_end[last] - phase_pointer[last];
      if (missing > 0) begin
        if (drops_allowed)
          skipped += missing;
        else
          fail($sformatf("drain timeout: %0d expected %ss never arrived, first %s", missing, unit(),
                         result_text(expect_first[phase_pointer[last]], expect_second[phase_pointer[last]])));
      end
    end
  endtask

  task automatic check_skipped(input int drops);
    if (drops_allowed && skipped > drops)
      fail($sformatf("%0d %ss skipped, the drop counters give %0d", skipped, unit(), drops));
  endtask

endpackage
