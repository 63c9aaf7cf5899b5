`timescale 1ns / 1ps

module ete_part_tb;

  import ete_bench_pkg::*;

  localparam int POWER_UP_CYCLES = 20;
  localparam int DRAIN_QUIET = 5000;
  localparam int DRAIN_SETTLE = 300;
  localparam int DROP_SETTLE = 1000;
  localparam int DRAIN_LIMIT = 60000;
  localparam int STALL_LIMIT = 20000;
  localparam int READY_PERCENT = 80;

  localparam int COUNTERS = 7;
  localparam logic [31:0] OP_HOLD_READY = 32'hFFFF_FFFF;
  localparam logic [31:0] OP_RESET = 32'hFFFF_FFFE;
  localparam logic [7:0] OP_BOUND = 8'hC1;

  localparam logic [1:0] KIND_FIRST = 2'b00;
  localparam logic [1:0] KIND_SECOND = 2'b01;
  localparam logic [1:0] KIND_BOUND = 2'b10;
  localparam logic [1:0] KIND_STATUS = 2'b11;

  real period;
  int unsigned seed;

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

  longint watchdog_limit;

  // stimulus and expectations

  logic [41:0] hit_entries [$];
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
    start_results();
    have_first = 0;
    for (int i = 1; i <= count; i++) begin
      logic [1:0] kind;
      logic [31:0] data;
      kind = file_words[i][33:32];
      data = file_words[i][31:0];
      if (is_marker(kind, data))
        expect_marker(i, int'(data[7:0]), have_first);
      else if (kind == KIND_FIRST)
        expect_first_word(i, data, have_first);
      else if (kind == KIND_SECOND)
        expect_second_word(i, data, have_first);
      else
        fail($sformatf("res.hex line %0d: kind %b is not a result word", i, kind));
    end
    end_results(have_first);

    read_case("pstat.hex", 0, count);
    for (int i = 1; i <= count; i++) begin
      status_expect.push_back(file_words[i][31:0]);
      if (file_words[i][33:32] != 2'b11 && file_words[i][33:32] != 2'b00)
        fail($sformatf("pstat.hex line %0d: kind %b is not a status word", i, file_words[i][33:32]));
    end

    read_info();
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
      check_case();
      finish_run();
    end
  end

  // scoreboard

  int stim_phase;
  bit have_time;
  logic [17:0] last_time;
  longint last_time_read;
  bit have_bound;
  logic [17:0] last_bound;
  longint last_bound_read;

  // A result or bound word lies behind the arrival mark of the cycle in which it is first offered, and its
  // time is read against that mark (interface manual, Result stream words). Marks move forward by less
  // than 2**17 ticks a word, so the bench counts them on without wrapping, and a word's 18-bit time is
  // the one value at or behind the latest mark taken when the word is first offered and within 2**18 of
  // it. The order checks compare these values, so a word that waited any time orders correctly.
  bit have_mark;
  logic [17:0] mark_word;
  longint mark_count;
  longint offer_mark;

  function automatic longint read_time(input logic [17:0] word_time, input longint at_mark);
    logic [17:0] behind;
    behind = at_mark[17:0] - word_time;
    return have_mark ? at_mark - longint'(behind) : longint'(word_time);
  endfunction
  int status_pointer;
  int status_next;
  int results_received;
  int bounds_received;
  int counter_latest [COUNTERS];
  int counter_banked [COUNTERS];
  bit counter_seen [COUNTERS];

  task automatic take_result(input logic [31:0] first, input logic [31:0] second, input bit first_only);
    bit done;
    int phase;
    match_expected(phase_index(stim_phase), first, second, first_only, 0, done);
    if (done)
      return;
    phase = unreached_phase(barrier_index, first, second, first_only);
    if (phase >= 0) begin
      fail($sformatf("result of phase %0d after the reset into phase %0d: %s", phase_number[phase],
                     phase_number[barrier_index], result_text(first, second)));
      return;
    end
    match_later(first, second, first_only, done);
    if (done)
      return;
    if (first_only)
      fail($sformatf("unexpected first word %h cut by a reset", first));
    else
      report_unexpected(first, second);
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
        longint event_read;
        event_time = word[17:0];
        event_read = read_time(event_time, offer_mark);
        if (word[31:26] != 6'd0)
          fail($sformatf("result first word %h has bits 31:26 set", word));
        if (have_time && event_read < last_time_read)
          fail($sformatf("result time %0d follows result time %0d", event_time, last_time));
        if (have_bound && event_read < last_bound_read)
          fail($sformatf("result time %0d is earlier than the bound %0d sent before it", event_time, last_bound));
        have_time = 1;
        last_time = event_time;
        last_time_read = event_read;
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
        longint bound_read;
        bound_read = read_time(word[17:0], offer_mark);
        if (word[31:18] != 14'd0)
          fail($sformatf("bound word %h has bits 31:18 set", word));
        if (have_bound && bound_read < last_bound_read)
          fail($sformatf("bound %0d moved back from %0d", word[17:0], last_bound));
        if (have_bound && bound_read == last_bound_read)
          fail($sformatf("bound %0d sent again unchanged", word[17:0]));
        have_bound = 1;
        last_bound = word[17:0];
        last_bound_read = bound_read;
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
    have_mark = 0;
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
        check_case();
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

    if (offering && rst_n && sample_hit_ready === 1'b1) begin
      offering = 0;
      if (hit_kind == 2'b01) begin
        logic [17:0] mark_step;
        mark_step = hit_data[17:0] - mark_word;
        mark_count = have_mark ? mark_count + longint'(mark_step) : longint'(hit_data[17:0]);
        mark_word = hit_data[17:0];
        have_mark = 1;
      end
    end

    // a word is first offered when it shows with no word held from the cycle before; the second word of a
    // result is read with its first
    if (rst_n && sample_res_valid === 1'b1 && !(prev_valid && !prev_taken))
      offer_mark = mark_count;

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
    return status_pointer >= status_expect.size() && results_arrived();
  endfunction

  // end of run

  task automatic check_case();
    check_results();
    for (int i = status_pointer; i < status_expect.size(); i++)
      fail($sformatf("expected status word %h never arrived", status_expect[i]));
    check_skipped(drop_total());
    $display("run %s: %0d results, %0d bounds, %0d skipped, %0d lost at resets, drop counters %0d, %0d cycles",
             test_name, results_received, bounds_received, skipped, lost, drop_total(), cycle);
  endtask

  initial begin : run
    int quiet;
    longint seen;

    result_bus = PARTITION_RESULTS;
    report_cycle = 1;
    errors = 0;
    clear_results();
    stim_phase = 0;
    have_time = 0;
    last_time = '0;
    have_bound = 0;
    last_bound = '0;
    last_time_read = 0;
    last_bound_read = 0;
    have_mark = 0;
    mark_word = '0;
    mark_count = 0;
    offer_mark = 0;
    status_pointer = 0;
    status_next = 0;
    results_received = 0;
    bounds_received = 0;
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
    seed = case_seed();
    void'($urandom(seed));
    if (errors != 0) begin
      check_case();
      finish_run();
    end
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
    check_case();
    finish_run();
  end

endmodule
