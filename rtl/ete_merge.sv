module ete_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] res_data,
  input  logic [7:0]   res_kind,
  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic         fifo_space,
  input  logic         fifo_stopped,
  output logic         write_valid,
  output logic [31:0]  write_data,
  input  logic [5:0]   mark_block,
  input  logic         status_request,
  input  logic [7:0]   framing_errors,
  input  logic [7:0]   lost_words,
  input  logic [3:0]   timeouts,
  input  logic         part_dropped
);

  // two-word buffers take the result streams straight from the ports, each word with its old flag
  logic [34:0] first [4];
  logic [34:0] second [4];
  logic [1:0]  count [4];
  logic [3:0]  pop;
  logic [3:0]  head_result;
  logic [3:0]  head_bound;
  logic [3:0]  head_status;
  logic [3:0]  head_orphan;
  logic [17:0] bound [4];
  logic [3:0]  bound_valid;
  logic [3:0]  stale;
  logic [3:0]  offered_old;
  logic [3:0]  bound_old;
  logic [3:0]  key_result;
  logic [3:0]  key_old;
  logic [1:0]  recent [4];

  for (genvar p = 0; p < 4; p++) begin : g_input
    logic        arrived;
    logic [1:0]  kept;
    logic [1:0]  filled;
    logic        left_status;
    logic        write_slot;
    logic        read_slot;
    logic [34:0] slot [2];

    assign arrived = res_valid[p] && res_ready[p];
    assign kept = count[p] - 2'(pop[p]);
    assign filled = kept + 2'(arrived);

    // no word is taken behind a status word, so words that wait for it wait at the port, where they age
    always_comb begin
      if (kept == 2'd0) begin
        left_status = res_kind[2*p +: 2] == 2'b11;
      end else if (pop[p]) begin
        left_status = second[p][33:32] == 2'b11;
      end else begin
        left_status = first[p][33:32] == 2'b11;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        res_ready[p] <= 1'b0;
        count[p] <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        res_ready[p] <= filled == 2'd0 || (filled == 2'd1 && !left_status);
        count[p] <= filled;
        if (arrived) begin
          write_slot <= !write_slot;
        end
        if (pop[p]) begin
          read_slot <= !read_slot;
        end
      end
    end

    // A word offered while res_ready is low is aged on a registered copy of its time, to keep the test
    // off the port's path. The flag moves into the slot with the word.
    logic [5:0] offered_block;
    logic       offered_waiting;
    logic [5:0] offered_age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offered_block <= 6'd0;
        offered_waiting <= 1'b0;
      end else begin
        offered_block <= res_data[32*p+12 +: 6];
        offered_waiting <= res_valid[p] && !res_ready[p] && !res_kind[2*p];
      end
    end

    assign offered_age = mark_block - offered_block;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offered_old[p] <= 1'b0;
      end else if (arrived) begin
        offered_old[p] <= 1'b0;
      end else if (offered_waiting && offered_age >= 6'd28 && offered_age < 6'd62) begin
        offered_old[p] <= 1'b1;
      end
    end

    // slots are read only below the count
    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic        slot_clk;
      logic [34:0] stored;

      ete_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrived && write_slot == 1'(i)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= {offered_old[p], res_kind[2*p +: 2], res_data[32*p +: 32]};
      end

      assign slot[i] = stored;
    end

    assign first[p] = slot[read_slot];
    assign second[p] = slot[!read_slot];

    assign head_result[p] = count[p] == 2'd2 && first[p][33:32] == 2'b00 && second[p][33:32] == 2'b01;
    assign head_bound[p] = count[p] != 2'd0 && first[p][33:32] == 2'b10;
    assign head_status[p] = count[p] != 2'd0 && first[p][33:32] == 2'b11;
    assign head_orphan[p] = (count[p] != 2'd0 && first[p][33:32] == 2'b01) ||
                            (count[p] == 2'd2 && first[p][33:32] == 2'b00 && second[p][33:32] != 2'b01);

    // The bound also takes the time of every result that leaves the head, since no later word of
    // the stream is earlier. It is read only once its flag is set, and only the flag needs the
    // reset.
    logic        bound_clk;
    logic [17:0] bound_time;

    ete_clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (head_bound[p] || (head_result[p] && pop[p])),
      .test_enable (scan_en),
      .gated_clk   (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      bound_time <= first[p][17:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bound_valid[p] <= 1'b0;
      end else if (head_bound[p]) begin
        bound_valid[p] <= 1'b1;
      end
    end

    // the bound stays old once seen old, because the age test repeats every 64 blocks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bound_old[p] <= 1'b0;
      end else if (head_bound[p]) begin
        bound_old[p] <= first[p][34];
      end else if (head_result[p] && pop[p]) begin
        bound_old[p] <= stale[p] || first[p][34];
      end else if (!key_result[p] && recent[p] == 2'd0 && key_old[p]) begin
        bound_old[p] <= 1'b1;
      end
    end

    assign bound[p] = bound_time;
  end

  // sort keys and pairwise order, two cycles behind the buffers
  logic [17:0] key [4];
  logic [3:0]  precedes [4];
  logic [3:0]  fresh_result;
  logic [3:0]  key_flagged;
  logic [3:0]  key_aged;
  logic [3:0]  old_key;
  logic        bounds_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        key[p] <= 18'd0;
        precedes[p] <= 4'd0;
        recent[p] <= 2'd0;
      end
      key_result <= 4'd0;
      key_flagged <= 4'd0;
      fresh_result <= 4'd0;
      old_key <= 4'd0;
      bounds_known <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        key[p] <= head_result[p] ? first[p][17:0] : bound[p];
        key_flagged[p] <= head_result[p] ? first[p][34] : bound_old[p];
        recent[p] <= {recent[p][0], pop[p]};
      end
      key_result <= head_result;
      fresh_result <= key_result;
      old_key <= key_aged;
      bounds_known <= &bound_valid;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          logic [17:0] difference;
          difference = key[q] - key[p];
          precedes[p][q] <= !difference[17];
          precedes[q][p] <= difference[17] && difference != 18'h20000;
        end
        precedes[p][p] <= 1'b1;
      end
    end
  end

  // A key that the mark has passed by 28 to 61 blocks of 4,096 ticks is old, and so is one from a word
  // that aged at the port or a bound that was once old. An old head result is dropped, and an old key
  // holds back every head until it is rebuilt from newer words. The test is wider than any step of the
  // mark and ends where a time can lie ahead of it, so no compare that decides a record spans 2**17 ticks.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [5:0] age;
      age = mark_block - key[p][17:12];
      key_old[p] = age >= 6'd28 && age < 6'd62;
    end
  end

  assign key_aged = key_old | key_flagged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 4'd0;
    end else begin
      stale <= (stale | (key_result & key_aged & {recent[3] == 2'd0, recent[2] == 2'd0, recent[1] == 2'd0,
                                                 recent[0] == 2'd0})) & ~pop;
    end
  end

  // A record leaves once no other partition can still send an earlier one. A partition whose head
  // has just changed waits two cycles until its key and order bits are rebuilt. The keys of the
  // other partitions only ever lag behind their true values, so they can delay a record but never
  // release one early.
  logic [3:0] candidate;
  logic [1:0] chosen;
  logic       chosen_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate[p] = fresh_result[p] && !stale[p] && bounds_known && recent[p] == 2'd0 && &precedes[p] &&
                     old_key == 4'd0;
    end
    chosen_valid = candidate != 4'd0;
    chosen = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (candidate[p]) begin
        chosen = 2'(p);
      end
    end
  end

  // status words at a head
  logic [1:0] status_source;
  logic       status_valid;

  always_comb begin
    status_valid = head_status != 4'd0;
    status_source = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (head_status[p]) begin
        status_source = 2'(p);
      end
    end
  end

  // top counters
  logic [15:0] counter [5];
  logic        dropped;
  logic [3:0]  increment [5];

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [3:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // drops are counted a cycle late, to keep the record choice off the counter's adder
  logic [4:0] drop_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= 5'd0;
    end else begin
      drop_events <= {stale, dropped};
    end
  end

  always_comb begin
    increment[0] = 4'(drop_events[0]) + 4'(drop_events[1]) + 4'(drop_events[2]) + 4'(drop_events[3]) +
                   4'(drop_events[4]);
    increment[1] = 4'(framing_errors[1:0]) + 4'(framing_errors[3:2]) + 4'(framing_errors[5:4]) +
                   4'(framing_errors[7:6]);
    increment[2] = 4'(lost_words[1:0]) + 4'(lost_words[3:2]) + 4'(lost_words[5:4]) + 4'(lost_words[7:6]);
    increment[3] = 4'(timeouts[0]) + 4'(timeouts[1]) + 4'(timeouts[2]) + 4'(timeouts[3]);
    increment[4] = {3'd0, part_dropped};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        counter[i] <= saturate(counter[i], increment[i]);
      end
    end
  end

  // output sequence
  logic        second_pending;
  logic        second_drop;
  logic [1:0]  second_source;
  logic        top_active;
  logic        top_queued;
  logic [2:0]  top_index;
  logic [15:0] top_count;
  logic        top_send;
  logic        go;
  logic [3:0]  record_pop;

  assign go = fifo_space || fifo_stopped;
  assign top_send = top_active && go && !second_pending && !chosen_valid && !status_valid;

  // top_index only counts 0 to 4, so bit 2 alone selects counter 4
  assign top_count = top_index[2] ? counter[4] : counter[top_index[1:0]];

  // one head is read for the record word of this cycle
  logic [1:0]  source;
  logic [2:0]  head_index;
  logic [25:0] head_low;

  always_comb begin
    record_pop = 4'd0;
    dropped = 1'b0;
    source = status_source;
    if (second_pending) begin
      source = second_source;
      record_pop[second_source] = 1'b1;
    end else if (chosen_valid && go) begin
      source = chosen;
      record_pop[chosen] = 1'b1;
      dropped = fifo_stopped;
    end else if (status_valid && go) begin
      record_pop[status_source] = 1'b1;
    end
    // a stale result leaves word by word, its second word as an orphan
    for (int p = 0; p < 4; p++) begin
      pop[p] = record_pop[p] || head_bound[p] || stale[p] ||
               (head_orphan[p] && !(second_pending && second_source == 2'(p)));
    end
  end

  assign head_index = first[source][30:28];
  assign head_low = first[source][25:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_drop <= 1'b0;
      second_source <= 2'd0;
      write_valid <= 1'b0;
      write_data <= 32'd0;
    end else begin
      write_valid <= 1'b0;
      if (second_pending) begin
        second_pending <= 1'b0;
        write_valid <= !second_drop;
        write_data <= {2'b00, head_low[20:14], 9'd0, head_low[13:0]};
      end else if (chosen_valid && go) begin
        second_pending <= 1'b1;
        second_drop <= fifo_stopped;
        second_source <= chosen;
        write_valid <= !fifo_stopped;
        write_data <= {2'b01, chosen, head_low[24], head_low[25], head_low[23:18], 4'd0, head_low[15:0]};
      end else if (status_valid && go) begin
        write_valid <= !fifo_stopped;
        write_data <= {2'b10, 1'b0, status_source, head_index, 8'd0, head_low[15:0]};
      end else if (top_send) begin
        write_valid <= !fifo_stopped;
        write_data <= {2'b10, 3'd4, top_index, 8'd0, top_count};
      end
    end
  end

  // a request during the top's sequence queues one more whole sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_active <= 1'b0;
      top_queued <= 1'b0;
      top_index <= 3'd0;
    end else begin
      if (top_send) begin
        top_index <= top_index == 3'd4 ? 3'd0 : top_index + 3'd1;
      end
      if (top_send && top_index == 3'd4) begin
        top_active <= top_queued || status_request;
        top_queued <= 1'b0;
      end else if (status_request && top_active) begin
        top_queued <= 1'b1;
      end else if (status_request) begin
        top_active <= 1'b1;
      end
    end
  end

endmodule
