module ete_result_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [17:0] mark,
  input  logic        mark_seen,
  input  logic [9:0]  widen,
  // oldest unfinished seed, and the seed of the waiting result
  input  logic        oldest_valid,
  input  logic [17:0] oldest_time,
  input  logic        oldest_stale,
  input  logic [17:0] released_time,
  input  logic        released_stale,
  // finished result from the search
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [17:0] result_time,
  input  logic [5:0]  result_hits,
  input  logic [6:0]  result_pairs,
  input  logic [13:0] result_score,
  input  logic        result_hit_cap,
  input  logic        result_pair_cap,
  // counter events
  input  logic        seed_accepted,
  input  logic        age_drop,
  input  logic        overwrite_drop,
  input  logic        seed_queue_full,
  input  logic        hit_cap_window,
  input  logic        pair_cap_window,
  input  logic        status_request,
  input  logic        output_drop,
  // result stream
  output logic        word_valid,
  output logic [1:0]  word_kind,
  output logic [31:0] word_data,
  input  logic        word_ready
);

  localparam int DEPTH = 8;

  function automatic logic later(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] difference;
    difference = a - b;
    return difference != 18'd0 && !difference[17];
  endfunction

  function automatic logic aged(input logic [9:0] mark_bucket, input logic [9:0] event_bucket);
    logic [9:0] distance;
    distance = mark_bucket - event_bucket;
    return distance >= 10'd384 && distance < 10'd976;
  endfunction

  // lower bound from a snapshot of the mark and the oldest unfinished seed
  // a result waiting for room is unfinished, and its seed is the oldest
  logic        snap_seen;
  logic [17:0] snap_mark;
  logic        snap_oldest_valid;
  logic [17:0] snap_oldest_time;
  logic        snap_oldest_stale;
  logic        floor_oldest;
  logic        floor_valid;
  logic [17:0] floor_bound;
  logic [17:0] floor_time;
  logic [10:0] margin;
  logic        bound_valid;
  logic [17:0] bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_seen <= 1'b0;
      margin <= 11'd756;
      snap_mark <= 18'd0;
      snap_oldest_valid <= 1'b0;
      snap_oldest_time <= 18'd0;
      snap_oldest_stale <= 1'b0;
    end else begin
      snap_seen <= mark_seen;
      margin <= 11'd500 + {1'b0, widen};
      snap_mark <= mark;
      snap_oldest_valid <= result_valid || oldest_valid;
      snap_oldest_time <= result_valid ? released_time : oldest_time;
      snap_oldest_stale <= result_valid ? released_stale : oldest_stale;
    end
  end

  // a stale oldest seed is replaced by the mark less 98,304, which is below every fresh seed
  assign floor_oldest = snap_oldest_valid && !snap_oldest_stale && later(snap_mark, snap_oldest_time);
  assign floor_time = floor_oldest                          ? snap_oldest_time
                    : snap_oldest_valid && snap_oldest_stale ? {snap_mark[17:15] - 3'd3, snap_mark[14:0]}
                    :                                          snap_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
      floor_bound <= 18'd0;
    end else begin
      floor_valid <= snap_seen;
      floor_bound <= floor_time - {7'd0, margin};
    end
  end

  // the bound never moves back, every snapshot bound stays valid once taken
  // after a mark step the bound can lie 2**17 or more below the new floor, so the two are compared by their
  // distances below the mark, which stay under 2**18 because neither is ever later than the mark
  logic bound_wrapped;
  logic floor_wrapped;
  logic floor_ahead;

  assign bound_wrapped = bound > snap_mark;
  assign floor_wrapped = floor_bound > snap_mark;
  assign floor_ahead = bound_wrapped == floor_wrapped ? floor_bound > bound : bound_wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound <= 18'd0;
    end else if (floor_valid) begin
      bound_valid <= 1'b1;
      if (!bound_valid || floor_ahead) begin
        bound <= floor_bound;
      end
    end
  end

  // held results in free slots, ranked by arrival
  logic [DEPTH-1:0] held;
  logic [17:0]      held_time [DEPTH];
  logic [28:0]      held_rest [DEPTH];
  logic [2:0]       held_rank [DEPTH];
  logic [DEPTH-1:0] held_stale;
  logic [DEPTH-1:0] stale;
  logic [3:0]       fill;
  logic             full;
  logic [2:0]       free;
  logic [2:0]       first;
  logic             first_valid;
  logic [17:0]      first_time;
  logic [28:0]      first_rest;
  logic             searching;
  logic [2:0]       search_index;
  logic             best_valid;
  logic [2:0]       best;
  logic [17:0]      best_time;
  logic [2:0]       best_rank;

  assign full = fill == 4'(DEPTH);
  assign first_time = held_time[first];
  assign first_rest = held_rest[first];

  always_comb begin
    free = 3'd0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!held[slot]) begin
        free = 3'(slot);
      end
    end
  end

  // stale results leave the buffer one a cycle, ahead of every other change of the slots
  logic       purge;
  logic [2:0] purge_slot;
  logic       first_stale;

  assign stale = held & held_stale;
  assign purge = stale != '0 && !searching;
  assign first_stale = held_stale[first];

  always_comb begin
    purge_slot = 3'd0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (stale[slot]) begin
        purge_slot = 3'(slot);
      end
    end
  end

  // release and stream arbitration
  logic        waiting_earlier;
  logic        head_ready;
  logic        head_due;
  logic        bound_due;
  logic        second_pending;
  logic [31:0] second_word;
  logic        status_queued;
  logic [2:0]  status_index;
  logic        status_turn;
  logic        release_head;
  logic        send_bound;
  logic        bound_sent;
  logic [17:0] bound_last;
  logic        insert;
  logic        discard;
  logic        remove;
  logic [2:0]  remove_slot;
  logic [2:0]  remove_rank;
  logic [15:0] counter [8];

  assign waiting_earlier = later(first_time, result_time);
  assign head_ready = bound_valid && first_valid && !first_stale && !later(first_time, bound);
  assign head_due = head_ready && !purge;
  assign bound_due = bound_valid && !searching && !purge && (!bound_sent || bound_last != bound) && !head_ready;

  assign status_turn = word_ready && !second_pending && (status_queued || status_index != 3'd0);
  assign release_head = word_ready && !second_pending && !status_turn && head_due;
  assign send_bound = word_ready && !second_pending && !status_turn && !head_due && bound_due;

  assign insert = result_valid && !released_stale && !full && !searching && !purge && !release_head;
  assign result_ready = insert || discard;

  assign remove = release_head || purge;
  assign remove_slot = purge ? purge_slot : first;
  assign remove_rank = held_rank[remove_slot];

  always_comb begin
    word_valid = 1'b0;
    word_kind = 2'b00;
    word_data = 32'd0;
    if (second_pending) begin
      word_valid = 1'b1;
      word_kind = 2'b01;
      word_data = second_word;
    end else if (status_queued || status_index != 3'd0) begin
      word_valid = 1'b1;
      word_kind = 2'b11;
      word_data = {1'b0, status_index, 12'd0, counter[status_index]};
    end else if (head_due) begin
      word_valid = 1'b1;
      word_kind = 2'b00;
      word_data = {6'd0, first_rest[28:27], first_rest[26:21], first_time};
    end else if (bound_due) begin
      word_valid = 1'b1;
      word_kind = 2'b10;
      word_data = {14'd0, bound};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_word <= 32'd0;
    end else if (release_head) begin
      second_pending <= 1'b1;
      second_word <= {11'd0, first_rest[20:14], first_rest[13:0]};
    end else if (word_ready) begin
      second_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_sent <= 1'b0;
      bound_last <= 18'd0;
    end else if (send_bound) begin
      bound_sent <= 1'b1;
      bound_last <= bound;
    end
  end

  // a request during a status sequence queues one more whole sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_queued <= 1'b0;
      status_index <= 3'd0;
    end else begin
      if (status_turn) begin
        status_index <= status_index == 3'd6 ? 3'd0 : status_index + 3'd1;
      end
      if (status_request) begin
        status_queued <= 1'b1;
      end else if (status_turn && status_index == 3'd0) begin
        status_queued <= 1'b0;
      end
    end
  end

  // slots
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [17:0] slot_time;
    logic [28:0] slot_rest;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      ((insert && free == 3'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_time <= 18'd0;
        slot_rest <= 29'd0;
      end else begin
        slot_time <= result_time;
        slot_rest <= {result_pair_cap, result_hit_cap, result_hits, result_pairs, result_score};
      end
    end

    assign held_time[slot] = slot_time;
    assign held_rest[slot] = slot_rest;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[slot] <= 1'b0;
        held_rank[slot] <= 3'd0;
      end else if (insert && free == 3'(slot)) begin
        held[slot] <= 1'b1;
        held_rank[slot] <= fill[2:0];
      end else if (remove) begin
        if (remove_slot == 3'(slot)) begin
          held[slot] <= 1'b0;
        end else if (held_rank[slot] > remove_rank) begin
          held_rank[slot] <= held_rank[slot] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_stale[slot] <= 1'b0;
      end else if (insert && free == 3'(slot)) begin
        held_stale[slot] <= 1'b0;
      end else if (aged(mark[17:8], slot_time[17:8])) begin
        held_stale[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 4'd0;
    end else if (insert) begin
      fill <= fill + 4'd1;
    end else if (remove) begin
      fill <= fill - 4'd1;
    end
  end

  // after a release or a purge the earliest fresh slot is searched for, one slot per cycle
  logic [17:0] search_time;
  logic [2:0]  search_rank;
  logic        search_better;

  assign search_time = held_time[search_index];
  assign search_rank = held_rank[search_index];
  assign search_better = held[search_index] && !held_stale[search_index]
                         && (!best_valid || later(best_time, search_time)
                             || (best_time == search_time && search_rank < best_rank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 3'd0;
      first_valid <= 1'b0;
      searching <= 1'b0;
      search_index <= 3'd0;
      best_valid <= 1'b0;
      best <= 3'd0;
      best_time <= 18'd0;
      best_rank <= 3'd0;
    end else if (remove) begin
      first_valid <= 1'b0;
      searching <= 1'b1;
      search_index <= 3'd0;
      best_valid <= 1'b0;
    end else if (searching) begin
      search_index <= search_index + 3'd1;
      if (search_better) begin
        best_valid <= 1'b1;
        best <= search_index;
        best_time <= search_time;
        best_rank <= search_rank;
      end
      if (search_index == 3'(DEPTH - 1)) begin
        searching <= 1'b0;
        first_valid <= best_valid || search_better;
        first <= search_better ? search_index : best;
      end
    end else if (insert && (!first_valid || waiting_earlier)) begin
      first <= free;
      first_valid <= 1'b1;
    end
  end

  // with the buffer full of results later than the bound the waiting result is discarded, which frees the
  // bound, and the next discard waits until the bound has seen it
  logic [1:0] discard_holdoff;

  // a result whose seed is stale is discarded at once, because the bound no longer waits for it
  assign discard = result_valid && !purge && (released_stale || (full && first_valid && !searching && bound_valid
                                                                 && !head_due && discard_holdoff == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_holdoff <= 2'd0;
    end else if (discard) begin
      discard_holdoff <= 2'd3;
    end else if (discard_holdoff != 2'd0) begin
      discard_holdoff <= discard_holdoff - 2'd1;
    end
  end

  // counters 0 to 6, counted a cycle after the event
  // counter 4 can take two drops in one cycle, one here and one at the output register
  logic [6:0] counter_event;
  logic       counter_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= 7'd0;
      counter_double <= 1'b0;
    end else begin
      counter_event <= {pair_cap_window, hit_cap_window, discard || purge || output_drop, seed_queue_full,
                        overwrite_drop, age_drop, seed_accepted};
      counter_double <= (discard || purge) && output_drop;
    end
  end
  assign counter[7] = 16'd0;

  for (genvar index = 0; index < 7; index++) begin : g_counter
    logic [15:0] value;
    logic        count_clk;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // the gate opens on every event, so the counter holds at 16'hFFFF by its own enable
    logic [16:0] sum;

    if (index == 4) begin : g_double
      assign sum = {1'b0, value} + (counter_double ? 17'd2 : 17'd1);
    end else begin : g_single
      assign sum = {1'b0, value} + 17'd1;
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign counter[index] = value;
  end

endmodule
