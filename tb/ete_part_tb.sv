`timescale 1ns / 1ps

module ete_part_tb;

  localparam int FILE_DEPTH = 262144;
  localparam int MAX_REPORTS = 25;
  localparam int POWER_UP_CYCLES = 20;
  localparam int DRAIN_QUIET = 5000;
  localparam int DRAIN_SETTLE = 300;
  localparam int DROP_SETTLE = 1000;
  localparam int DRAIN_LIMIT = 60000;
  localparam int STALL_LIMIT = 20000;
  localparam int READY_PERCENT = 80;

  localparam int FLAG_DROPS = 0;
  localparam int FLAG_PREFIX = 1;
  localparam int FLAG_STATUS_MIN = 2;

  localparam int COUNTERS = 7;
  localparam logic [31:0] OP_HOLD_READY = 32'hFFFF_FFFF;
  localparam logic [31:0] OP_RESET = 32'hFFFF_FFFE;
  localparam logic [7:0] OP_BOUND = 8'hC1;

  localparam logic [1:0] KIND_FIRST = 2'b00;
  localparam logic [1:0] KIND_SECOND = 2'b01;
  localparam logic [1:0] KIND_BOUND = 2'b10;
  localparam logic [1:0] KIND_STATUS = 2'b11;

  string test_name;
  real period;
  int unsigned seed;
  int errors;

  logic clk;
  logic rst_n;
  logic [31:0] hit_data;
  logic [1:0] hit_kind;
  logic hit_valid;
  logic hit_ready;
  logic [31:0] res_data;
  logic [1:0] res_kind;
  logic res_valid;
  logic res_ready;
  logic [3:0] scan_out;

  ete_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_data  (hit_data),
    .hit_kind  (hit_kind),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .res_data  (res_data),
    .res_kind  (res_kind),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  longint cycle;
  longint watchdog_limit;

  // reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors == MAX_REPORTS)
      $display("further failures are counted only");
  endtask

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

  // stimulus and expectations

  logic [41:0] hit_entries [$];
  logic [31:0] expect_first [$];
  logic [31:0] expect_second [$];
  int phase_number [$];
  int phase_start [$];
  int phase_end [$];
  int phase_pointer [$];
  logic [31:0] status_expect [$];
  int info_results;
  int info_seeds;
  int info_flags;
  bit drops_allowed;
  bit prefix_only;
  bit status_minimum;
  longint planned_cycles;

  function automatic bit is_marker(input logic [1:0] kind, input logic [31:0] data);
    return kind == 2'b11 && data[31:8] == 24'hC000_00;
  endfunction

  // the latest bound received must equal data[17:0]
  function automatic bit is_bound_check(input logic [1:0] kind, input logic [31:0] data);
    return kind == 2'b11 && data[31:24] == OP_BOUND && data[23:18] == 6'd0;
  endfunction

  task automatic load_case();
    int count;
    bit have_first;

    read_case("hit.hex", 1, count);
    planned_cycles = 0;
    for (int i = 1; i <= count; i++) begin
      logic [41:0] entry;
      entry = file_words[i][41:0];
      hit_entries.push_back(entry);
      planned_cycles += longint'(entry[41:34]) + 1;
      if (entry[33:32] == 2'b11 && entry[31:0] != OP_HOLD_READY && entry[31:0] != OP_RESET
          && !is_marker(entry[33:32], entry[31:0]) && !is_bound_check(entry[33:32], entry[31:0]))
        $display("hit.hex entry %0d: reserved word %h is offered as it stands", i, entry[31:0]);
    end

    read_case("res.hex", 0, count);
    phase_number.push_back(0);
    phase_start.push_back(0);
    have_first = 0;
    for (int i = 1; i <= count; i++) begin
      logic [1:0] kind;
      logic [31:0] data;
      kind = file_words[i][33:32];
      data = file_words[i][31:0];
      if (is_marker(kind, data)) begin
        if (data[7:0] == 8'd0 && phase_number.size() == 1 && expect_first.size() == 0)
          continue;
        if (have_first)
          fail($sformatf("res.hex line %0d: phase marker inside a result", i));
        if (int'(data[7:0]) <= phase_number[phase_number.size() - 1])
          fail($sformatf("res.hex line %0d: phase %0d does not follow phase %0d", i, data[7:0],
                         phase_number[phase_number.size() - 1]));
        phase_end.push_back(expect_first.size());
        phase_number.push_back(int'(data[7:0]));
        phase_start.push_back(expect_first.size());
      end else if (kind == KIND_FIRST) begin
        if (have_first)
          fail($sformatf("res.hex line %0d: first word follows a first word", i));
        expect_first.push_back(data);
        have_first = 1;
      end else if (kind == KIND_SECOND) begin
        if (!have_first)
          fail($sformatf("res.hex line %0d: second word without a first word", i));
        else
          expect_second.push_back(data);
        have_first = 0;
      end else begin
        fail($sformatf("res.hex line %0d: kind %b is not a result word", i, kind));
      end
    end
    if (have_first) begin
      fail("res.hex ends inside a result");
      void'(expect_first.pop_back());
    end
    phase_end.push_back(expect_first.size());
    foreach (phase_start[p])
      phase_pointer.push_back(phase_start[p]);

    read_case("pstat.hex", 0, count);
    for (int i = 1; i <= count; i++) begin
      status_expect.push_back(file_words[i][31:0]);
      if (file_words[i][33:32] != 2'b11 && file_words[i][33:32] != 2'b00)
        fail($sformatf("pstat.hex line %0d: kind %b is not a status word", i, file_words[i][33:32]));
    end

    read_case("info.hex", 1, count);
    if (count < 3) begin
      fail("info.hex holds fewer than three numbers");
    end else begin
      info_results = int'(file_words[1][31:0]);
      info_seeds = int'(file_words[2][31:0]);
      info_flags = int'(file_words[3][31:0]);
    end
    drops_allowed = info_flags[FLAG_DROPS];
    prefix_only = info_flags[FLAG_PREFIX];
    status_minimum = info_flags[FLAG_STATUS_MIN];
    if (info_results != expect_first.size())
      fail($sformatf("info.hex gives %0d results, res.hex holds %0d", info_results, expect_first.size()));
  endtask

  // clock and watchdog

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.695;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
    watchdog_limit = 0;
  end

  always @(posedge clk) begin
    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
  end

  // scoreboard

  int stim_phase;
  int receive_phase;
  int barrier_index;
  bit pending;
  logic [31:0] pending_word;
  bit have_time;
  logic [17:0] last_time;
  bit have_bound;
  logic [17:0] last_bound;
  int status_pointer;
  int status_next;
  int skipped;
  int lost;
  int results_received;
  int bounds_received;
  longint words_received;
  int counter_latest [COUNTERS];
  int counter_banked [COUNTERS];
  bit counter_seen [COUNTERS];

  function automatic int phase_index(input int number);
    int index;
    index = -1;
    foreach (phase_number[p])
      if (phase_number[p] <= number)
        index = p;
    return index;
  endfunction

  function automatic string result_text(input logic [31:0] first, input logic [31:0] second);
    return $sformatf("%h %h (time %0d, hits %0d, caps %b, score %0d, pairs %0d)", first, second, first[17:0],
                     first[23:18], first[25:24], second[13:0], second[20:14]);
  endfunction

  task automatic note_loss(input int phase, input int first_missing, input int count, input string reason);
    if (count <= 0)
      return;
    if (prefix_only)
      lost += count;
    else if (drops_allowed)
      skipped += count;
    else
      fail($sformatf("phase %0d: %0d results %s, first %s", phase_number[phase], count, reason,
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
      if (expect_first[i] == first && (first_only || expect_second[i] == second))
        return i;
    return -1;
  endfunction

  task automatic take_result(input logic [31:0] first, input logic [31:0] second, input bit first_only);
    int stim_index;
    stim_index = phase_index(stim_phase);
    for (int p = receive_phase; p < phase_number.size() && p <= stim_index; p++) begin
      int index;
      if (p < barrier_index)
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
        if (expect_first[i] == first && (first_only || expect_second[i] == second)) begin
          fail($sformatf("duplicate or late result of phase %0d: %s", phase_number[p], result_text(first, second)));
          return;
        end
    for (int p = 0; p < barrier_index && p < phase_number.size(); p++)
      for (int i = phase_pointer[p]; i < phase_end[p]; i++)
        if (expect_first[i] == first && (first_only || expect_second[i] == second)) begin
          fail($sformatf("result of phase %0d after the reset into phase %0d: %s", phase_number[p],
                         phase_number[barrier_index], result_text(first, second)));
          return;
        end
    if (!first_only && receive_phase < phase_number.size())
      for (int i = phase_pointer[receive_phase] + 1; i < phase_end[receive_phase]; i++)
        if (expect_first[i] == first && expect_second[i] == second) begin
          fail($sformatf("%0d results missing before %s, first missing %s", i - phase_pointer[receive_phase],
                         result_text(first, second), result_text(expect_first[phase_pointer[receive_phase]],
                         expect_second[phase_pointer[receive_phase]])));
          phase_pointer[receive_phase] = i + 1;
          return;
        end
    if (first_only)
      fail($sformatf("unexpected first word %h cut by a reset", first));
    else if (receive_phase < phase_number.size() && phase_pointer[receive_phase] < phase_end[receive_phase])
      fail($sformatf("result %s, expected %s", result_text(first, second),
                     result_text(expect_first[phase_pointer[receive_phase]],
                                 expect_second[phase_pointer[receive_phase]])));
    else
      fail($sformatf("unexpected result %s", result_text(first, second)));
  endtask

  function automatic int drop_total();
    int total;
    total = 0;
    for (int index = 1; index <= 4; index++)
      total += counter_banked[index] + counter_latest[index];
    return total;
  endfunction

  task automatic take_status(input logic [31:0] word);
    int index;
    int value;
    index = int'(word[31:28]);
    value = int'(word[15:0]);
    if (word[27:16] != 12'd0 || index >= COUNTERS) begin
      fail($sformatf("malformed status word %h", word));
      return;
    end
    if (index != status_next)
      fail($sformatf("status word %h: counter %0d, expected counter %0d", word, index, status_next));
    status_next = (index + 1) % COUNTERS;
    if (counter_seen[index] && value < counter_latest[index])
      counter_banked[index] += counter_latest[index];
    counter_latest[index] = value;
    counter_seen[index] = 1;
    if (status_pointer >= status_expect.size()) begin
      fail($sformatf("unexpected status word %h (counter %0d = %0d)", word, index, value));
      return;
    end
    if (status_expect[status_pointer][31:16] != word[31:16])
      fail($sformatf("status word %h, expected %h", word, status_expect[status_pointer]));
    else if (status_minimum && value < int'(status_expect[status_pointer][15:0]))
      fail($sformatf("status counter %0d is %0d, expected at least %0d", index, value,
                     status_expect[status_pointer][15:0]));
    else if (!status_minimum && word != status_expect[status_pointer])
      fail($sformatf("status counter %0d is %0d, expected %0d", index, value, status_expect[status_pointer][15:0]));
    status_pointer++;
  endtask

  task automatic take_word(input logic [1:0] kind, input logic [31:0] word);
    words_received++;
    if (pending && kind != KIND_SECOND) begin
      fail($sformatf("word %b %h between the two words of a result", kind, word));
      pending = 0;
    end
    case (kind)
      KIND_FIRST: begin
        logic [17:0] event_time;
        logic [17:0] step;
        event_time = word[17:0];
        if (word[31:26] != 6'd0)
          fail($sformatf("result first word %h has bits 31:26 set", word));
        step = event_time - last_time;
        if (have_time && step[17])
          fail($sformatf("result time %0d follows result time %0d", event_time, last_time));
        step = event_time - last_bound;
        if (have_bound && step[17])
          fail($sformatf("result time %0d is earlier than the bound %0d sent before it", event_time, last_bound));
        have_time = 1;
        last_time = event_time;
        pending = 1;
        pending_word = word;
      end
      KIND_SECOND: begin
        if (!pending) begin
          fail($sformatf("result second word %h without a first word", word));
        end else begin
          take_result(pending_word, word, 0);
          results_received++;
        end
        pending = 0;
      end
      KIND_BOUND: begin
        logic [17:0] step;
        if (word[31:18] != 14'd0)
          fail($sformatf("bound word %h has bits 31:18 set", word));
        step = word[17:0] - last_bound;
        if (have_bound && step[17])
          fail($sformatf("bound %0d moved back from %0d", word[17:0], last_bound));
        if (have_bound && step == 18'd0)
          fail($sformatf("bound %0d sent again unchanged", word[17:0]));
        have_bound = 1;
        last_bound = word[17:0];
        bounds_received++;
      end
      default: take_status(word);
    endcase
  endtask

  task automatic check_bound(input logic [17:0] expected);
    if (!have_bound)
      fail($sformatf("no bound word since the reset, expected %0d", expected));
    else if (last_bound != expected)
      fail($sformatf("latest bound is %0d, expected %0d", last_bound, expected));
  endtask

  task automatic enter_reset(input int new_phase);
    if (pending) begin
      take_result(pending_word, 32'd0, 1);
      pending = 0;
    end
    barrier_index = phase_index(new_phase);
    have_time = 0;
    have_bound = 0;
    status_next = 0;
  endtask

  // cycle loop

  bit offering;
  int hold_left;
  int reset_left;
  int reset_phase;
  int entry_index;
  bit entry_loaded;
  int countdown;
  int stall;
  bit driver_done;

  bit [1:0] reset_history;
  bit prev_valid;
  bit prev_taken;
  logic [1:0] prev_kind;
  logic [31:0] prev_data;
  bit first_taken;

  logic sample_hit_ready;
  logic sample_res_valid;
  logic [1:0] sample_res_kind;
  logic [31:0] sample_res_data;

  task automatic step();
    @(negedge clk);
    cycle++;
    reset_history = {reset_history[0], rst_n};
    sample_hit_ready = hit_ready;
    sample_res_valid = res_valid;
    sample_res_kind = res_kind;
    sample_res_data = res_data;

    // The port registers give the reset two cycles to reach the outputs.
    if (reset_history == 2'b00) begin
      if (sample_hit_ready !== 1'b0)
        fail($sformatf("hit_ready is %b in reset", sample_hit_ready));
      if (sample_res_valid !== 1'b0)
        fail($sformatf("res_valid is %b in reset", sample_res_valid));
    end
    if (reset_history == 2'b11) begin
      if ($isunknown(sample_hit_ready))
        fail("hit_ready is unknown");
      if ($isunknown(sample_res_valid))
        fail("res_valid is unknown");
      if (prev_valid && !prev_taken) begin
        if (sample_res_valid !== 1'b1)
          fail($sformatf("res_valid dropped with word %b %h not taken", prev_kind, prev_data));
        else if (sample_res_kind !== prev_kind || sample_res_data !== prev_data)
          fail($sformatf("res word changed from %b %h to %b %h before res_ready", prev_kind, prev_data,
                         sample_res_kind, sample_res_data));
      end
      if (first_taken && (sample_res_valid !== 1'b1 || sample_res_kind !== KIND_SECOND))
        fail("the second word of a result does not follow its first word in the next cycle");
    end
  endtask

  task automatic drive();
    if (offering) begin
      stall++;
      if (stall > STALL_LIMIT) begin
        fail($sformatf("hit word %b %h not taken in %0d cycles", hit_kind, hit_data, STALL_LIMIT));
        finish_run();
      end
      return;
    end
    hit_valid = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      return;
    end
    if (!rst_n)
      rst_n = 1'b1;
    while (entry_index < hit_entries.size()) begin
      logic [41:0] entry;
      int wait_cycles;
      bit op;
      entry = hit_entries[entry_index];
      wait_cycles = int'(entry[41:34]);
      op = entry[33:32] == 2'b11 && (entry[31:0] == OP_HOLD_READY || entry[31:0] == OP_RESET);
      if (!entry_loaded) begin
        countdown = op ? 0 : wait_cycles;
        entry_loaded = 1;
      end
      if (countdown > 0) begin
        countdown--;
        return;
      end
      entry_index++;
      entry_loaded = 0;
      if (op && entry[31:0] == OP_HOLD_READY) begin
        hold_left = wait_cycles;
      end else if (op) begin
        reset_left = wait_cycles < 1 ? 0 : wait_cycles - 1;
        reset_phase = entry_index < hit_entries.size() && is_marker(hit_entries[entry_index][33:32],
                      hit_entries[entry_index][31:0]) ? int'(hit_entries[entry_index][7:0]) : stim_phase;
        rst_n = 1'b0;
        return;
      end else if (is_marker(entry[33:32], entry[31:0])) begin
        if (int'(entry[7:0]) < stim_phase)
          fail($sformatf("hit.hex entry %0d: phase %0d after phase %0d", entry_index, entry[7:0], stim_phase));
        stim_phase = int'(entry[7:0]);
      end else if (is_bound_check(entry[33:32], entry[31:0])) begin
        check_bound(entry[17:0]);
      end else begin
        hit_kind = entry[33:32];
        hit_data = entry[31:0];
        hit_valid = 1'b1;
        offering = 1;
        stall = 0;
        return;
      end
    end
    driver_done = 1;
  endtask

  task automatic commit();
    bit taken;
    if (!rst_n) begin
      res_ready = 1'b0;
      hit_valid = 1'b0;
    end else if (hold_left > 0) begin
      res_ready = 1'b0;
    end else begin
      res_ready = $urandom_range(99) < READY_PERCENT;
    end
    if (hold_left > 0)
      hold_left--;

    if (!rst_n && reset_history[0])
      enter_reset(reset_phase);

    if (offering && rst_n && sample_hit_ready === 1'b1)
      offering = 0;

    taken = rst_n && sample_res_valid === 1'b1 && res_ready;
    if (taken)
      take_word(sample_res_kind, sample_res_data);
    first_taken = taken && sample_res_kind == KIND_FIRST;
    prev_valid = rst_n && reset_history == 2'b11 && sample_res_valid === 1'b1;
    prev_taken = taken;
    prev_kind = sample_res_kind;
    prev_data = sample_res_data;
  endtask

  function automatic bit all_arrived();
    if (pending || status_pointer < status_expect.size())
      return 0;
    for (int p = receive_phase; p < phase_number.size(); p++)
      if (phase_pointer[p] != phase_end[p])
        return 0;
    return 1;
  endfunction

  // end of run

  task automatic finish_run();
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
          fail($sformatf("drain timeout: %0d expected results never arrived, first %s", missing,
                         result_text(expect_first[phase_pointer[last]], expect_second[phase_pointer[last]])));
      end
    end
    for (int i = status_pointer; i < status_expect.size(); i++)
      fail($sformatf("expected status word %h never arrived", status_expect[i]));
    if (drops_allowed && skipped > drop_total())
      fail($sformatf("%0d results skipped, the drop counters give %0d", skipped, drop_total()));
    $display("run %s: %0d results, %0d bounds, %0d skipped, %0d lost at resets, drop counters %0d, %0d cycles",
             test_name, results_received, bounds_received, skipped, lost, drop_total(), cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin : run
    int quiet;
    longint seen;

    errors = 0;
    stim_phase = 0;
    receive_phase = 0;
    barrier_index = 0;
    pending = 0;
    pending_word = '0;
    have_time = 0;
    last_time = '0;
    have_bound = 0;
    last_bound = '0;
    status_pointer = 0;
    status_next = 0;
    skipped = 0;
    lost = 0;
    results_received = 0;
    bounds_received = 0;
    words_received = 0;
    info_results = 0;
    info_seeds = 0;
    info_flags = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_latest[i] = 0;
      counter_banked[i] = 0;
      counter_seen[i] = 0;
    end
    offering = 0;
    hold_left = 0;
    reset_left = POWER_UP_CYCLES;
    reset_phase = 0;
    entry_index = 0;
    entry_loaded = 0;
    countdown = 0;
    stall = 0;
    driver_done = 0;
    reset_history = 2'b11;
    prev_valid = 0;
    prev_taken = 0;
    prev_kind = '0;
    prev_data = '0;
    first_taken = 0;
    rst_n = 1'b0;
    hit_valid = 1'b0;
    hit_kind = '0;
    hit_data = '0;
    res_ready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end else begin
      load_case();
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + int'(test_name[i]);
    end
    if (seed == 0)
      seed = 1;
    void'($urandom(seed));
    if (errors != 0)
      finish_run();
    watchdog_limit = POWER_UP_CYCLES + planned_cycles + 64 * hit_entries.size() + DRAIN_LIMIT;
    $display("run %s: %0d hit entries, %0d results in %0d phases, %0d status words, flags %b, seed %0d", test_name,
             hit_entries.size(), expect_first.size(), phase_number.size(), status_expect.size(), info_flags[2:0], seed);

    while (!driver_done) begin
      step();
      drive();
      commit();
    end

    quiet = 0;
    seen = words_received;
    forever begin
      step();
      drive();
      commit();
      if (words_received != seen) begin
        seen = words_received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (all_arrived() && quiet >= DRAIN_SETTLE)
        break;
      if (drops_allowed && status_expect.size() > 0 && status_pointer == status_expect.size() && quiet >= DROP_SETTLE)
        break;
      if (quiet >= DRAIN_QUIET) begin
        if (!all_arrived())
          $display("drain: no result word for %0d cycles", DRAIN_QUIET);
        break;
      end
    end
    finish_run();
  end

endmodule
