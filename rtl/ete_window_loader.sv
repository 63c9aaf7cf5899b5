module ete_window_loader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [17:0]   mark,
  input  logic          mark_seen,
  input  logic [15:0]   age_limit,
  input  logic [119:0]  geom,
  input  logic [9:0]    write_count0,
  input  logic [9:0]    write_count1,
  // seed queue head
  input  logic          head_valid,
  input  logic [17:0]   head_time,
  input  logic [9:0]    head_start0,
  input  logic [9:0]    head_start1,
  input  logic [9:0]    head_end0,
  input  logic [9:0]    head_end1,
  input  logic          head_end_valid,
  input  logic          head_overrun,
  input  logic          head_stale,
  output logic          head_pop,
  // log reads, port B of both banks
  output logic          log_read0,
  output logic          log_read1,
  output logic [8:0]    log_address0,
  output logic [8:0]    log_address1,
  input  logic [31:0]   log_data0,
  input  logic [31:0]   log_data1,
  // window under search
  output logic          win_valid,
  output logic [17:0]   win_seed_time,
  output logic [5:0]    win_hits,
  output logic [6:0]    win_pairs,
  output logic          win_hit_cap,
  output logic          win_pair_cap,
  output logic [319:0]  win_offset,
  output logic [1151:0] win_pair,
  input  logic          win_release,
  // oldest unfinished seed, and the seed of the result being held
  output logic          oldest_valid,
  output logic [17:0]   oldest_time,
  output logic          oldest_stale,
  output logic [17:0]   released_time,
  output logic          released_stale,
  // counter events
  output logic          age_drop,
  output logic          overwrite_drop,
  output logic          hit_cap_window,
  output logic          pair_cap_window
);

  // A seed is stale once the mark is 384 buckets past its own, and stays so when the distance
  // wraps. The test runs up to 48 buckets short of a full turn, as far as a time can lie ahead of
  // the mark, so no step of the mark can pass over it.
  function automatic logic aged(input logic [9:0] mark_bucket, input logic [9:0] seed_bucket);
    logic [9:0] distance;
    distance = mark_bucket - seed_bucket;
    return distance >= 10'd384 && distance < 10'd976;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    LOAD,
    DONE
  } state_t;

  state_t      state;
  logic        front_valid;
  logic        front_live;
  logic [17:0] front_time;
  logic [17:0] back_time;
  logic        back_overrun;
  logic [13:0] window_base;
  logic [9:0]  read_next [2];
  logic [9:0]  read_end [2];
  logic [1:0]  reading;

  // a window in its release cycle is finished, its result is already held
  assign front_live = front_valid && !win_release;

  assign oldest_valid = front_live || state != IDLE || head_valid;
  assign oldest_time = front_live      ? front_time
                     : state != IDLE   ? back_time
                     :                   head_time;

  logic [17:0] released;

  assign released_time = win_release ? front_time : released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 18'd0;
    end else if (win_release) begin
      released <= front_time;
    end
  end

  // seed age flags, given with the current mark so that the bound snapshot sees both together
  logic back_stale;
  logic front_stale;
  logic released_aged;
  logic back_stale_now;
  logic front_stale_now;
  logic released_aged_now;

  assign back_stale_now = back_stale || aged(mark[17:8], back_time[17:8]);
  assign front_stale_now = front_stale || aged(mark[17:8], front_time[17:8]);
  assign released_aged_now = released_aged || aged(mark[17:8], released[17:8]);

  assign oldest_stale = front_live      ? front_stale_now
                      : state != IDLE   ? back_stale_now
                      :                   head_stale;
  assign released_stale = win_release ? front_stale_now : released_aged_now;

  // seed checks
  logic        start;
  logic [17:0] age;
  logic        too_old;
  logic [9:0]  written0;
  logic [9:0]  written1;
  logic        overwritten;
  logic        accept;
  logic        finished;
  logic        copy;

  assign start = state == IDLE && mark_seen && head_valid && head_end_valid;
  assign head_pop = start;

  assign age = mark - back_time;
  assign too_old = back_stale || age >= {2'b00, age_limit};
  assign written0 = write_count0 - read_next[0];
  assign written1 = write_count1 - read_next[1];
  assign overwritten = back_overrun || written0 >= 10'd496 || written1 >= 10'd496;
  assign accept = state == CHECK && !too_old && !overwritten;
  assign age_drop = state == CHECK && too_old;
  assign overwrite_drop = state == CHECK && !too_old && overwritten;

  assign copy = state == DONE && !front_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= accept ? LOAD : IDLE;
        end
        LOAD: begin
          if (finished) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (copy) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_time <= 18'd0;
      back_overrun <= 1'b0;
      window_base <= 14'd0;
    end else if (start) begin
      back_time <= head_time;
      back_overrun <= head_overrun;
      window_base <= 14'(head_time - 18'd500);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_stale <= 1'b0;
      front_stale <= 1'b0;
      released_aged <= 1'b0;
    end else begin
      back_stale <= start ? head_stale : back_stale_now;
      front_stale <= copy ? back_stale_now : front_stale_now;
      released_aged <= win_release ? front_stale_now : released_aged_now;
    end
  end

  // row readers
  localparam int DEPTH0 = 4;
  localparam int DEPTH1 = 8;

  logic        flush;
  logic        hit_capped;
  logic [1:0]  issue;
  logic [1:0]  issued;
  logic [1:0]  captured;
  logic [31:0] row [2];
  logic [1:0]  keep;
  logic [19:0] kept [2];
  logic [3:0]  fifo_fill [2];
  logic [1:0]  fifo_pop;
  logic [19:0] fifo_head [2];
  logic [1:0]  bank_done;

  assign flush = state == LOAD && hit_capped;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int DEPTH = bank == 0 ? DEPTH0 : DEPTH1;
    localparam int POINTER = bank == 0 ? 2 : 3;

    logic [13:0]        offset;
    logic [19:0]        fifo_entry [DEPTH];
    logic [POINTER-1:0] fifo_write;
    logic [POINTER-1:0] fifo_read;
    logic               fifo_push;

    assign issue[bank] = state == LOAD && reading[bank] && read_next[bank] != read_end[bank]
                         && 4'(fifo_fill[bank] + 4'(issued[bank]) + 4'(captured[bank])) < 4'(DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_next[bank] <= 10'd0;
        read_end[bank] <= 10'd0;
        reading[bank] <= 1'b0;
      end else if (start) begin
        read_next[bank] <= bank == 0 ? head_start0 : head_start1;
        read_end[bank] <= bank == 0 ? head_end0 : head_end1;
        reading[bank] <= 1'b1;
      end else if (flush) begin
        reading[bank] <= 1'b0;
      end else if (issue[bank]) begin
        read_next[bank] <= read_next[bank] + 10'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued[bank] <= 1'b0;
        captured[bank] <= 1'b0;
      end else begin
        issued[bank] <= issue[bank] && !flush;
        captured[bank] <= issued[bank] && !flush;
      end
    end

    // macro output straight into a register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row[bank] <= 32'd0;
      end else begin
        row[bank] <= bank == 0 ? log_data0 : log_data1;
      end
    end

    // row layout {0, layer[3:1], tube, time[13:0], time over threshold}
    assign offset = row[bank][21:8] - window_base;
    assign keep[bank] = captured[bank] && offset <= 14'd1000;
    assign kept[bank] = {row[bank][30:28], 1'(bank), row[bank][27:22], offset[9:0]};
    assign fifo_push = keep[bank] && !flush;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_write <= '0;
        fifo_read <= '0;
        fifo_fill[bank] <= 4'd0;
      end else if (flush || start) begin
        fifo_write <= '0;
        fifo_read <= '0;
        fifo_fill[bank] <= 4'd0;
      end else begin
        if (fifo_push) begin
          fifo_write <= fifo_write + 1'b1;
        end
        if (fifo_pop[bank]) begin
          fifo_read <= fifo_read + 1'b1;
        end
        fifo_fill[bank] <= fifo_fill[bank] + 4'(fifo_push) - 4'(fifo_pop[bank]);
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fifo
      logic entry_clk;

      ete_clock_gate u_gate (
        .clk         (clk),
        .enable      ((fifo_push && fifo_write == POINTER'(slot)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          fifo_entry[slot] <= 20'd0;
        end else begin
          fifo_entry[slot] <= kept[bank];
        end
      end
    end

    assign fifo_head[bank] = fifo_entry[fifo_read];

    // registered to shorten the path into the neighbour test, the switch to bank 1 comes a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_done[bank] <= 1'b0;
      end else begin
        bank_done[bank] <= read_next[bank] == read_end[bank] && !issued[bank] && !captured[bank]
                           && fifo_fill[bank] == 4'd0;
      end
    end
  end

  assign log_read0 = issue[0];
  assign log_read1 = issue[1];
  assign log_address0 = read_next[0][8:0];
  assign log_address1 = read_next[1][8:0];

  // window hits in window order
  logic [5:0]  hit_count;
  logic [6:0]  pair_count;
  logic        pair_capped;
  logic [31:0] pending;
  logic [31:0] pending_below;
  logic        source_bank;
  logic        source_valid;
  logic [19:0] source;
  logic        append;
  logic        store;

  assign source_bank = bank_done[0];
  assign source_valid = state == LOAD && !hit_capped && fifo_fill[source_bank] != 4'd0;
  assign source = fifo_head[source_bank];
  assign append = source_valid && pending == 32'd0;
  assign store = append && hit_count != 6'd32;
  assign fifo_pop[0] = append && !source_bank;
  assign fifo_pop[1] = append && source_bank;

  // neighbour test of the new hit against every earlier hit
  logic [3:0]  new_layer;
  logic [5:0]  new_tube;
  logic [4:0]  layer_above;
  logic [4:0]  layer_below;
  logic [6:0]  tube_other;
  logic [3:0]  slot_layer [32];
  logic [5:0]  slot_tube [32];
  logic [9:0]  slot_offset [32];
  logic [31:0] match;
  logic [31:0] match_below;
  logic [7:0]  geom_table [16];

  assign new_layer = source[19:16];
  assign new_tube = source[15:10];
  assign layer_above = {1'b0, new_layer} + 5'd1;
  assign layer_below = {1'b0, new_layer} - 5'd1;
  assign tube_other = new_layer[0] ? {1'b0, new_tube} + 7'd1 : {1'b0, new_tube} - 7'd1;

  for (genvar layer = 0; layer < 16; layer++) begin : g_geom
    if (layer < 15) begin : g_lower
      assign geom_table[layer] = geom[8*layer+7:8*layer];
    end else begin : g_top
      assign geom_table[layer] = 8'd0;
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_hit
    logic       slot_clk;
    logic [3:0] layer;
    logic [5:0] tube;
    logic [9:0] offset;
    logic       used;
    logic       below;
    logic       above;
    logic       near;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store && hit_count == 6'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        layer <= 4'd0;
        tube <= 6'd0;
        offset <= 10'd0;
      end else begin
        layer <= new_layer;
        tube <= new_tube;
        offset <= source[9:0];
      end
    end

    assign slot_layer[slot] = layer;
    assign slot_tube[slot] = tube;
    assign slot_offset[slot] = offset;

    assign used = 6'(slot) < hit_count;
    assign below = {1'b0, slot_layer[slot]} == layer_below;
    assign above = {1'b0, slot_layer[slot]} == layer_above;
    assign near = slot_tube[slot] == new_tube || {1'b0, slot_tube[slot]} == tube_other;
    assign match[slot] = used && (below || above) && near;
    assign match_below[slot] = used && below && near;
  end

  // pair list, one pair per cycle in (j, i) order
  logic [4:0]  pair_j;
  logic [7:0]  geom_below;
  logic [7:0]  geom_above;
  logic [31:0] lowest;
  logic [4:0]  lowest_index;
  logic        lowest_below;
  logic        emit;
  logic        pair_write;
  logic [5:0]  pair_slot;
  logic [17:0] pair_data;

  assign lowest = pending & (~pending + 32'd1);
  assign lowest_below = (lowest & pending_below) != 32'd0;
  assign emit = state == LOAD && pending != 32'd0;

  always_comb begin
    lowest_index = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      lowest_index = lowest_index | (lowest[bit_index] ? 5'(bit_index) : 5'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= 6'd0;
      pair_count <= 7'd0;
      hit_capped <= 1'b0;
      pair_capped <= 1'b0;
      pending <= 32'd0;
      pending_below <= 32'd0;
      pair_write <= 1'b0;
    end else if (start) begin
      hit_count <= 6'd0;
      pair_count <= 7'd0;
      hit_capped <= 1'b0;
      pair_capped <= 1'b0;
      pending <= 32'd0;
      pending_below <= 32'd0;
      pair_write <= 1'b0;
    end else begin
      pair_write <= 1'b0;
      if (append && !store) begin
        hit_capped <= 1'b1;
      end
      if (store) begin
        hit_count <= hit_count + 6'd1;
        pending <= match;
        pending_below <= match_below;
      end else if (emit && pair_count == 7'd64) begin
        pair_capped <= 1'b1;
        pending <= 32'd0;
      end else if (emit) begin
        pending <= pending & ~lowest;
        pair_count <= pair_count + 7'd1;
        pair_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_j <= 5'd0;
      geom_below <= 8'd0;
      geom_above <= 8'd0;
      pair_slot <= 6'd0;
      pair_data <= 18'd0;
    end else if (store) begin
      pair_j <= hit_count[4:0];
      geom_below <= geom_table[layer_below[3:0]];
      geom_above <= geom_table[new_layer];
    end else if (emit) begin
      pair_slot <= pair_count[5:0];
      pair_data <= {lowest_below ? geom_below : geom_above, pair_j, lowest_index};
    end
  end

  logic [17:0] slot_pair [64];

  for (genvar slot = 0; slot < 64; slot++) begin : g_pair
    logic        slot_clk;
    logic [17:0] entry;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pair_write && pair_slot == 6'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 18'd0;
      end else begin
        entry <= pair_data;
      end
    end

    assign slot_pair[slot] = entry;
  end

  assign finished = state == LOAD && (hit_capped || bank_done == 2'b11) && pending == 32'd0 && !pair_write;
  assign hit_cap_window = finished && hit_capped;
  assign pair_cap_window = finished && pair_capped;

  // window under search, copied whole from the loaded one
  logic [319:0]  back_offset;
  logic [1151:0] back_pair;
  logic          front_clk;

  for (genvar slot = 0; slot < 32; slot++) begin : g_back_offset
    assign back_offset[10*slot+9:10*slot] = slot_offset[slot];
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_back_pair
    assign back_pair[18*slot+17:18*slot] = slot_pair[slot];
  end

  ete_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (copy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_time <= 18'd0;
      win_hits <= 6'd0;
      win_pairs <= 7'd0;
      win_hit_cap <= 1'b0;
      win_pair_cap <= 1'b0;
      win_offset <= 320'd0;
      win_pair <= 1152'd0;
    end else begin
      front_time <= back_time;
      win_hits <= hit_count;
      win_pairs <= pair_count;
      win_hit_cap <= hit_capped;
      win_pair_cap <= pair_capped;
      win_offset <= back_offset;
      win_pair <= back_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (copy) begin
      front_valid <= 1'b1;
    end else if (win_release) begin
      front_valid <= 1'b0;
    end
  end

  // the search may see itself idle in the release cycle, so the window is withdrawn at once
  assign win_valid = front_live;
  assign win_seed_time = front_time;

endmodule
