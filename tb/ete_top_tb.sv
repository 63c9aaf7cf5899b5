`timescale 1ns / 1ps

module ete_top_tb;

  import ete_bench_pkg::*;

  localparam int POWER_UP_CYCLES = 20;
  localparam int RESET_EDGES = 2;
  localparam int DRAIN_QUIET = 6000;
  localparam int DRAIN_SETTLE = 400;
  localparam int DROP_SETTLE = 1000;
  localparam int DRAIN_LIMIT = 60000;
  localparam int HOLD_LEAD = 2000;
  localparam int HOLD_TAIL = 300;
  localparam int STOP_LATENCY = 4;
  localparam int READY_PERCENT = 80;
  localparam real UP_HALF_PERIOD = 5.0;
  localparam real UP_FIRST_EDGE = 3.217;

  localparam int TOP_SOURCE = 4;
  localparam int PART_COUNTERS = 7;
  localparam int TOP_COUNTERS = 5;

  // bench entries of link.hex (op 3), by bits 19:16
  localparam logic [3:0] BENCH_PHASE = 4'd0;
  localparam logic [3:0] BENCH_UP_STOP = 4'd1;
  localparam logic [3:0] BENCH_UP_START = 4'd2;
  localparam logic [3:0] BENCH_CORE_PAUSE = 4'd3;
  localparam logic [3:0] BENCH_READY = 4'd4;

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_HIGH = 3;

  string run_name;
  string case_names [$];
  int case_number;
  real core_period;
  int unsigned seed;

  logic core_clk;
  logic up_clk;
  logic core_rst_n;
  logic up_rst_n;
  logic [19:0] link_data [4];
  logic [3:0] link_valid;
  logic [31:0] rec_data;
  logic rec_valid;
  logic rec_ready;
  logic [17:0] scan_out;

  ete_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link0_data  (link_data[0]),
    .link0_valid (link_valid[0]),
    .link1_data  (link_data[1]),
    .link1_valid (link_valid[1]),
    .link2_data  (link_data[2]),
    .link2_valid (link_valid[2]),
    .link3_data  (link_data[3]),
    .link3_valid (link_valid[3]),
    .up_clk      (up_clk),
    .up_rst_n    (up_rst_n),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // stimulus and expectations

  logic [35:0] link_entries [$];
  bit status_used [$];

  int hold_from [$];
  int hold_to [$];
  int replay_length;

  task automatic load_case();
    int count;
    bit have_first;

    read_case("link.hex", 1, count);
    for (int i = 1; i <= count; i++)
      link_entries.push_back(file_words[i][35:0]);

    read_case("rec.hex", 0, count);
    start_results();
    have_first = 0;
    for (int i = 1; i <= count; i++) begin
      logic [31:0] word;
      word = file_words[i][31:0];
      case (word[31:30])
        2'b11: expect_marker(i, int'(word[7:0]), have_first);
        2'b01: expect_first_word(i, word, have_first);
        2'b00: expect_second_word(i, word, have_first);
        default: fail($sformatf("rec.hex line %0d: status word %h among event records", i, word));
      endcase
    end
    end_results(have_first);

    read_case("status.hex", 0, count);
    for (int i = 1; i <= count; i++) begin
      status_expect.push_back(file_words[i][31:0]);
      status_used.push_back(0);
      if (file_words[i][31:30] != 2'b10)
        fail($sformatf("status.hex line %0d: %h is not a status word", i, file_words[i][31:0]));
    end

    read_info();
  endtask

  // The waits are replayed once at load time, so that rec_ready can be held
  // low ahead of each core reset.
  task automatic plan_holds();
    int cycle;
    int base;
    cycle = 0;
    base = 0;
    foreach (link_entries[i]) begin
      int wait_cycles;
      int duration;
      wait_cycles = int'(link_entries[i][35:24]);
      duration = int'(link_entries[i][19:0]);
      if (duration < 1)
        duration = 1;
      cycle = base + wait_cycles;
      base = cycle;
      if (link_entries[i][21:20] == 2'b01 || link_entries[i][21:20] == 2'b10)
        base = cycle + duration;
      if (link_entries[i][21:20] == 2'b01 && test_name == "core_reset") begin
        hold_from.push_back(cycle - HOLD_LEAD);
        hold_to.push_back(cycle + duration + HOLD_TAIL);
      end
    end
    replay_length = base;
  endtask

  // clocks

  // A pause set at a falling core edge lengthens that low phase. A stopped up_clk stays low
  // until a start, which gives its first rising edge at a set delay.
  real core_pause;
  bit up_running;
  bit up_halted;
  real up_start_delay;

  initial begin
    core_clk = 1'b0;
    core_pause = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    forever begin
      #(core_period / 2.0);
      if (core_pause > 0.0) begin
        #(core_pause);
        core_pause = 0.0;
      end
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    up_clk = 1'b0;
    up_running = 1;
    up_halted = 0;
    up_start_delay = 0.0;
    #(UP_FIRST_EDGE);
    forever begin
      if (!up_running) begin
        up_halted = 1;
        wait (up_running);
        #(up_start_delay);
        up_halted = 0;
      end
      up_clk = 1'b1;
      #(UP_HALF_PERIOD);
      up_clk = 1'b0;
      #(UP_HALF_PERIOD);
    end
  end

  always @(rec_valid or rec_data) begin
    if (up_halted && up_rst_n === 1'b1)
      fail($sformatf("rec_valid %b or rec_data %h changed while up_clk is stopped", rec_valid, rec_data));
  end

  longint core_cycle;
  longint watchdog_limit;

  initial begin
    core_cycle = 0;
    watchdog_limit = 0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (watchdog_limit != 0 && core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d core cycles", core_cycle));
      check_case();
      finish_run();
    end
  end

  // shared state of the two sides

  int stim_phase;
  int replay_cycle;
  bit hold_ready;
  int ready_mode;
  bit up_reset_request;
  int core_reset_count;
  int core_reset_phase;

  // scoreboard

  bit allowed_active;
  logic [31:0] allowed_word;
  bit pending_old;
  bit have_time;
  logic [15:0] last_time;
  int records_received;
  longint record_cycles [$];
  int status_next [5];
  int counter_latest [40];
  int counter_banked [40];
  bit counter_seen [40];

  task automatic check_time(input logic [15:0] event_time);
    logic [15:0] step;
    step = event_time - last_time;
    if (have_time && step[15])
      fail($sformatf("event time %0d follows %0d", event_time, last_time));
    have_time = 1;
    last_time = event_time;
  endtask

  task automatic take_record(input logic [31:0] first, input logic [31:0] second, input bit first_only,
                             input bit old_ok);
    bit done;
    int phase;
    check_time(first[15:0]);
    match_expected(phase_index(stim_phase), first, second, first_only, old_ok, done);
    if (done)
      return;
    phase = unreached_phase(receive_phase, first, second, first_only);
    if (phase >= 0) begin
      fail($sformatf("record of phase %0d after phase %0d began: %s", phase_number[phase],
                     phase_number[receive_phase], result_text(first, second)));
      return;
    end
    match_later(first, second, first_only, done);
    if (done)
      return;
    if (first_only)
      fail($sformatf("unexpected first word %h after a reset (partition %0d, time %0d)", first, first[29:28],
                     first[15:0]));
    else
      report_unexpected(first, second);
  endtask

  function automatic int drop_total();
    int total;
    total = 0;
    for (int source = 0; source <= TOP_SOURCE; source++)
      for (int index = 0; index < 5; index++) begin
        int key;
        key = source * 8 + index;
        if ((source < TOP_SOURCE && index >= 1) || (source == TOP_SOURCE && index == 0))
          total += counter_banked[key] + counter_latest[key];
      end
    return total;
  endfunction

  task automatic take_status(input logic [31:0] word);
    int source;
    int index;
    int value;
    int limit;
    int key;
    bit matched;
    source = int'(word[29:27]);
    index = int'(word[26:24]);
    value = int'(word[15:0]);
    if (source > TOP_SOURCE || word[23:16] != 8'd0) begin
      fail($sformatf("malformed status word %h", word));
      return;
    end
    limit = source == TOP_SOURCE ? TOP_COUNTERS : PART_COUNTERS;
    if (index >= limit) begin
      fail($sformatf("status word %h: source %0d has no counter %0d", word, source, index));
      return;
    end
    if (index != status_next[source])
      fail($sformatf("status word %h: source %0d sent counter %0d, expected counter %0d", word, source, index,
                     status_next[source]));
    status_next[source] = (index + 1) % limit;

    key = source * 8 + index;
    if (counter_seen[key] && value < counter_latest[key])
      counter_banked[key] += counter_latest[key];
    counter_latest[key] = value;
    counter_seen[key] = 1;

    matched = 0;
    foreach (status_expect[i]) begin
      if (!matched && !status_used[i] && status_expect[i][29:24] == word[29:24]) begin
        matched = 1;
        status_used[i] = 1;
        if (status_minimum && value < int'(status_expect[i][15:0]))
          fail($sformatf("status source %0d counter %0d is %0d, expected at least %0d", source, index, value,
                         status_expect[i][15:0]));
        else if (!status_minimum && word != status_expect[i])
          fail($sformatf("status source %0d counter %0d is %0d, expected %0d", source, index, value,
                         status_expect[i][15:0]));
      end
    end
    if (!matched)
      fail($sformatf("unexpected status word %h (source %0d counter %0d = %0d)", word, source, index, value));
  endtask

  task automatic receive_word(input logic [31:0] word);
    bit old_ok;
    words_received++;
    old_ok = allowed_active && word == allowed_word;
    allowed_active = 0;

    // a first word offered across a core reset may be followed by its second
    // word, or be cut by the reset
    if (pending && pending_old && word[31:30] != 2'b00) begin
      take_record(pending_word, 32'd0, 1, 1);
      pending = 0;
      pending_old = 0;
    end

    case (word[31:30])
      2'b10: begin
        if (pending)
          fail($sformatf("status word %h between the two words of an event record", word));
        take_status(word);
      end
      2'b01: begin
        if (pending)
          fail($sformatf("first word %h follows first word %h", word, pending_word));
        pending = 1;
        pending_word = word;
        pending_old = old_ok;
      end
      2'b00: begin
        if (!pending) begin
          fail($sformatf("second word %h without a first word", word));
        end else begin
          take_record(pending_word, word, 0, old_ok || pending_old);
          records_received++;
          record_cycles.push_back(core_cycle);
        end
        pending = 0;
        pending_old = 0;
      end
      default: fail($sformatf("record word %h has type 11", word));
    endcase
  endtask

  task automatic apply_core_barrier(input bit offered, input logic [31:0] word);
    if (offered)
      $display("core reset at %0.1f ns: word %h is offered, %0d first word pending", $realtime, word, pending);
    else
      $display("core reset at %0.1f ns: no word is offered, %0d first word pending", $realtime, pending);
    if (pending && !(offered && word[31:30] == 2'b00)) begin
      take_record(pending_word, 32'd0, 1, 1);
      pending = 0;
    end
    barrier_index = phase_index(core_reset_phase);
    allowed_active = offered;
    allowed_word = word;
    have_time = 0;
    for (int source = 0; source <= TOP_SOURCE; source++)
      status_next[source] = 0;
  endtask

  task automatic apply_up_reset();
    if (pending) begin
      take_record(pending_word, 32'd0, 1, 1);
      pending = 0;
    end
    for (int source = 0; source <= TOP_SOURCE; source++)
      status_next[source] = 0;
  endtask

  // record bus side

  initial begin : uplink_side
    bit prev_valid;
    bit prev_taken;
    logic [31:0] prev_data;
    bit reset_between;
    bit first_after_release;
    bit first_sample;
    int seen_core_resets;
    int barrier_countdown;
    int seen_case;

    up_rst_n = 1'b0;
    rec_ready = 1'b0;
    prev_valid = 0;
    prev_taken = 0;
    prev_data = '0;
    reset_between = 1;
    first_after_release = 0;
    first_sample = 1;
    seen_core_resets = 0;
    barrier_countdown = 0;
    @(negedge up_clk);
    void'($urandom(seed));
    seen_case = case_number;

    forever begin
      logic valid_now;
      logic [31:0] data_now;
      bit ready_next;
      bit taken;

      @(negedge up_clk);
      valid_now = rec_valid;
      data_now = rec_data;

      // a later case of the run starts with both domains in reset
      if (case_number != seen_case) begin
        seen_case = case_number;
        void'($urandom(seed));
        prev_valid = 0;
        prev_taken = 0;
        reset_between = 1;
        seen_core_resets = 0;
        barrier_countdown = 0;
      end

      // reset and handshake rules
      if (!up_rst_n) begin
        if (!first_sample && valid_now !== 1'b0)
          fail($sformatf("rec_valid is %b while up_rst_n is low", valid_now));
      end else begin
        if ($isunknown(valid_now))
          fail("rec_valid is unknown");
        if (prev_valid && !prev_taken && !reset_between) begin
          if (valid_now !== 1'b1)
            fail($sformatf("rec_valid dropped with word %h not taken", prev_data));
          else if (data_now !== prev_data)
            fail($sformatf("rec_data changed from %h to %h before rec_ready", prev_data, data_now));
        end
      end
      first_sample = 0;

      // core reset barrier
      if (core_reset_count != seen_core_resets) begin
        seen_core_resets = core_reset_count;
        barrier_countdown = STOP_LATENCY;
      end
      if (barrier_countdown > 0) begin
        barrier_countdown--;
        if (barrier_countdown == 0) begin
          if (test_name == "core_reset" && valid_now !== 1'b1)
            fail("no record word was offered across the core reset, so its hold was not checked");
          apply_core_barrier(valid_now === 1'b1 && up_rst_n, data_now);
        end
      end

      // reset requests and rec_ready
      reset_between = 0;
      if (up_reset_request != up_rst_n) begin
        up_rst_n = up_reset_request;
        reset_between = 1;
        if (!up_rst_n)
          apply_up_reset();
        else
          first_after_release = 1;
      end
      if (!up_rst_n)
        ready_next = 0;
      else if (first_after_release)
        ready_next = 1;
      else if (hold_ready || ready_mode == READY_LOW)
        ready_next = 0;
      else if (ready_mode == READY_TOGGLE)
        ready_next = !rec_ready;
      else if (ready_mode == READY_HIGH)
        ready_next = 1;
      else
        ready_next = $urandom_range(99) < READY_PERCENT;
      if (up_rst_n)
        first_after_release = 0;
      rec_ready = ready_next;

      taken = up_rst_n && valid_now === 1'b1 && ready_next;
      if (taken)
        receive_word(data_now);
      prev_valid = up_rst_n && valid_now === 1'b1;
      prev_taken = taken;
      prev_data = data_now;
    end
  end

  // link side

  task automatic set_hold();
    hold_ready = 0;
    foreach (hold_from[i])
      if (replay_cycle >= hold_from[i] && replay_cycle <= hold_to[i])
        hold_ready = 1;
  endtask

  task automatic next_cycle();
    @(negedge core_clk);
    replay_cycle++;
    link_valid = '0;
    set_hold();
  endtask

  task automatic replay();
    int base;
    replay_cycle = 0;
    base = 0;
    foreach (link_entries[i]) begin
      int due;
      int link;
      int duration;
      logic [1:0] op;
      logic [19:0] word;
      due = base + int'(link_entries[i][35:24]);
      link = int'(link_entries[i][23:22]);
      op = link_entries[i][21:20];
      word = link_entries[i][19:0];
      duration = int'(word) < 1 ? 1 : int'(word);
      while (replay_cycle < due)
        next_cycle();
      base = due;
      case (op)
        2'b00: begin
          if (link_valid[link])
            fail($sformatf("link.hex entry %0d: link %0d already driven in this cycle", i + 1, link));
          link_data[link] = word;
          link_valid[link] = 1'b1;
        end
        2'b01: begin
          core_rst_n = 1'b0;
          core_reset_phase = i + 1 < link_entries.size() && link_entries[i + 1][21:20] == 2'b11 ?
                             int'(link_entries[i + 1][7:0]) : stim_phase;
          core_reset_count++;
          repeat (duration)
            next_cycle();
          core_rst_n = 1'b1;
          base = replay_cycle;
        end
        2'b10: begin
          if (!up_running)
            fail($sformatf("link.hex entry %0d: uplink reset while up_clk is stopped", i + 1));
          up_reset_request = 1'b0;
          repeat (duration)
            next_cycle();
          up_reset_request = 1'b1;
          base = replay_cycle;
        end
        default: bench_entry(i, word);
      endcase
    end
    next_cycle();
  endtask

  task automatic bench_entry(input int i, input logic [19:0] word);
    case (word[19:16])
      BENCH_PHASE: begin
        if (int'(word[7:0]) < stim_phase)
          fail($sformatf("link.hex entry %0d: phase %0d after phase %0d", i + 1, word[7:0], stim_phase));
        stim_phase = int'(word[7:0]);
      end
      BENCH_UP_STOP: begin
        if (!up_running)
          fail($sformatf("link.hex entry %0d: up_clk is already stopped", i + 1));
        up_running = 0;
        $display("up_clk stops at %0.1f ns, cycle %0d", $realtime, replay_cycle);
      end
      BENCH_UP_START: begin
        if (up_running || !up_halted)
          fail($sformatf("link.hex entry %0d: up_clk start while it runs", i + 1));
        up_start_delay = real'(word[15:0]) / 1000.0;
        up_running = 1;
        $display("up_clk starts at %0.3f ns, cycle %0d", $realtime + up_start_delay, replay_cycle);
      end
      BENCH_CORE_PAUSE: begin
        core_pause = real'(word[15:0]);
        $display("core_clk pauses for %0d ns at %0.1f ns, cycle %0d", word[15:0], $realtime, replay_cycle);
      end
      BENCH_READY: ready_mode = int'(word[1:0]);
      default: fail($sformatf("link.hex entry %0d: unknown bench entry %h", i + 1, word));
    endcase
  endtask

  function automatic bit status_done();
    foreach (status_used[i])
      if (!status_used[i])
        return 0;
    return 1;
  endfunction

  function automatic bit all_arrived();
    return status_done() && results_arrived();
  endfunction

  task automatic drain();
    int quiet;
    longint seen;
    quiet = 0;
    seen = words_received;
    forever begin
      next_cycle();
      if (words_received != seen) begin
        seen = words_received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (all_arrived() && quiet >= DRAIN_SETTLE)
        break;
      if (drops_allowed && status_expect.size() > 0 && status_done() && quiet >= DROP_SETTLE)
        break;
      if (quiet >= DRAIN_QUIET) begin
        if (!all_arrived())
          $display("drain: no record word for %0d core cycles", DRAIN_QUIET);
        break;
      end
    end
  endtask

  // end of run

  task automatic check_drops();
    bit ran;
    int accepted;
    ran = counter_seen[TOP_SOURCE * 8];
    accepted = 0;
    for (int source = 0; source < TOP_SOURCE; source++) begin
      ran = ran && counter_seen[source * 8] && counter_seen[source * 8 + 4];
      accepted += counter_banked[source * 8] + counter_latest[source * 8];
    end
    if (!ran)
      fail("the drop counters were not all reported, so no-drop could not be checked");
    else if (drop_total() != 0)
      fail($sformatf("%0d seeds or records dropped, none allowed", drop_total()));
    if (test_name == "nominal" && ran && accepted != info_seeds)
      fail($sformatf("partitions accepted %0d seeds, %0d were offered", accepted, info_seeds));
  endtask

  task automatic report_figures();
    int first;
    int last;
    longint cycles;
    first = records_received / 10;
    last = records_received - 1 - records_received / 10;
    if (records_received < 10 || last <= first) begin
      fail($sformatf("only %0d records, too few to measure a steady state", records_received));
      return;
    end
    cycles = record_cycles[last] - record_cycles[first];
    if (cycles <= 0) begin
      fail("the steady-state interval has no length");
      return;
    end
    $display("steady state: records %0d to %0d over core cycles %0d to %0d", first, last, record_cycles[first],
             record_cycles[last]);
    $display("FIGURE windows_per_ms %0d", longint'(last - first) * 115000 / cycles);
    $display("FIGURE cycles %0d", cycles);
  endtask

  task automatic check_case();
    check_results();
    foreach (status_used[i])
      if (!status_used[i])
        fail($sformatf("expected status word %h never arrived", status_expect[i]));
    check_skipped(drop_total());
    if (test_name == "nominal" || test_name == "table_load")
      check_drops();
    if (test_name == "workload")
      report_figures();
    $display("run %s: %0d records, %0d skipped, %0d lost at resets, drop counters %0d, %0d core cycles", test_name,
             records_received, skipped, lost, drop_total(), core_cycle);
  endtask

  task automatic clear_case();
    clear_results();
    link_entries.delete();
    status_used.delete();
    hold_from.delete();
    hold_to.delete();
    record_cycles.delete();
    replay_length = 0;
    stim_phase = 0;
    replay_cycle = 0;
    hold_ready = 0;
    ready_mode = READY_RANDOM;
    core_reset_count = 0;
    core_reset_phase = 0;
    allowed_active = 0;
    allowed_word = '0;
    pending_old = 0;
    have_time = 0;
    last_time = '0;
    records_received = 0;
    for (int i = 0; i < 5; i++)
      status_next[i] = 0;
    for (int i = 0; i < 40; i++) begin
      counter_latest[i] = 0;
      counter_banked[i] = 0;
      counter_seen[i] = 0;
    end
  endtask

  // +test=NAME runs one case, +test=NAME,NAME runs several in turn with both domains reset between them
  task automatic split_run_name();
    int from;
    from = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        if (i > from)
          case_names.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end
    if (case_names.size() == 0)
      fail("no +test=NAME given");
  endtask

  task automatic start_case(input string name);
    clear_case();
    test_name = name;
    load_case();
    plan_holds();
    seed = case_seed();
    case_number++;
    watchdog_limit = core_cycle + POWER_UP_CYCLES + replay_length + DRAIN_LIMIT;
    $display("run %s: %0d link entries over %0d cycles, %0d records in %0d phases, %0d status words, flags %b, seed %0d",
             test_name, link_entries.size(), replay_length, expect_first.size(), phase_number.size(),
             status_expect.size(), info_flags[2:0], seed);
  endtask

  initial begin : core_side
    result_bus = TOP_RECORDS;
    errors = 0;
    seed = 0;
    case_number = 0;
    up_reset_request = 1'b0;
    core_rst_n = 1'b0;
    link_valid = '0;
    for (int k = 0; k < 4; k++)
      link_data[k] = '0;
    clear_case();

    if (!$value$plusargs("test=%s", run_name))
      run_name = "";
    split_run_name();
    if (errors != 0)
      finish_run();

    foreach (case_names[c]) begin
      int earlier;
      if (c > 0) begin
        core_rst_n = 1'b0;
        up_reset_request = 1'b0;
      end
      earlier = errors;
      start_case(case_names[c]);
      if (errors != earlier) begin
        check_case();
        finish_run();
      end
      repeat (POWER_UP_CYCLES)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      up_reset_request = 1'b1;

      // the core domain leaves reset at the second rising edge, and cycle 0 of the case follows it
      repeat (RESET_EDGES)
        @(negedge core_clk);
      replay();
      if (!up_running) begin
        fail("up_clk is still stopped at the end of the stimulus");
        up_start_delay = 0.0;
        up_running = 1;
      end
      drain();
      check_case();
    end
    finish_run();
  end

endmodule
