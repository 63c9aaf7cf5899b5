module ete_hit_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // bus word from the input register
  input  logic        word_valid,
  input  logic [1:0]  word_kind,
  input  logic [31:0] word_data,
  // register writes
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [15:0] cfg_value,
  input  logic [5:0]  seed_low,
  input  logic [5:0]  seed_high,
  input  logic [15:0] seed_layers,
  input  logic [9:0]  widen,
  // log writes, port A of both banks
  output logic        log_write0,
  output logic        log_write1,
  output logic [8:0]  log_address0,
  output logic [8:0]  log_address1,
  output logic [31:0] log_data,
  output logic [9:0]  write_count0,
  output logic [9:0]  write_count1,
  // arrival mark in seed queue order
  output logic [17:0] mark,
  output logic        mark_seen,
  // seed queue head
  output logic        head_valid,
  output logic [17:0] head_time,
  output logic [9:0]  head_start0,
  output logic [9:0]  head_start1,
  output logic [9:0]  head_end0,
  output logic [9:0]  head_end1,
  output logic        head_end_valid,
  output logic        head_overrun,
  output logic        head_stale,
  input  logic        head_pop,
  // counter events
  output logic        seed_accepted,
  output logic        seed_queue_full
);

  localparam int DEPTH = 16;

  // decode, time restore and seed test
  logic [17:0] mark_early;
  logic        mark_early_seen;
  logic        word_hit;
  logic        word_mark;
  logic [13:0] time_step;
  logic [3:0]  time_high;
  logic [17:0] hit_time;
  logic [3:0]  hit_layer;
  logic [5:0]  hit_tube;
  logic        hit_seed;

  // hits ahead of the first mark have no time base and are discarded
  assign word_hit = word_valid && word_kind == 2'b00 && mark_early_seen;
  assign word_mark = word_valid && word_kind == 2'b01;
  assign cfg_write = word_valid && word_kind == 2'b10;
  assign cfg_address = word_data[31:24];
  assign cfg_value = word_data[15:0];

  assign hit_layer = word_data[31:28];
  assign hit_tube = word_data[27:22];
  assign time_step = word_data[13:0] - mark_early[13:0];
  assign time_high = time_step[13:12] == 2'b11 ? 4'hf : 4'h0;
  assign hit_time = mark_early + {time_high, time_step};
  assign hit_seed = seed_layers[hit_layer] && hit_tube >= seed_low && hit_tube <= seed_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_early <= 18'd0;
      mark_early_seen <= 1'b0;
    end else if (word_mark) begin
      mark_early <= word_data[17:0];
      mark_early_seen <= 1'b1;
    end
  end

  logic        b_hit;
  logic        b_bank;
  logic [30:0] b_row;
  logic [17:0] b_time;
  logic        b_seed;
  logic        b_mark;
  logic [17:0] b_mark_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_hit <= 1'b0;
      b_bank <= 1'b0;
      b_row <= 31'd0;
      b_time <= 18'd0;
      b_seed <= 1'b0;
      b_mark <= 1'b0;
      b_mark_value <= 18'd0;
    end else begin
      b_hit <= word_hit;
      b_bank <= word_data[28];
      // row {0, layer[3:1], tube, time[13:0], time over threshold}
      b_row <= {word_data[31:29], word_data[27:22], word_data[13:0], word_data[21:14]};
      b_time <= hit_time;
      b_seed <= word_hit && hit_seed;
      b_mark <= word_mark;
      b_mark_value <= word_data[17:0];
    end
  end

  // log write and window start
  logic [9:0]  count0;
  logic [9:0]  count1;
  logic [10:0] margin;
  logic [9:0]  b_start_bucket;

  assign log_write0 = b_hit && !b_bank;
  assign log_write1 = b_hit && b_bank;
  assign log_address0 = count0[8:0];
  assign log_address1 = count1[8:0];
  assign log_data = {1'b0, b_row};
  assign write_count0 = count0;
  assign write_count1 = count1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count0 <= 10'd0;
      count1 <= 10'd0;
    end else begin
      if (log_write0) begin
        count0 <= count0 + 10'd1;
      end
      if (log_write1) begin
        count1 <= count1 + 10'd1;
      end
    end
  end

  assign margin = 11'd500 + {1'b0, widen};
  assign b_start_bucket = 10'((b_time - {7'd0, margin}) >> 8);

  logic        c_seed;
  logic [17:0] c_time;
  logic [9:0]  c_start_bucket;
  logic        c_mark;
  logic [17:0] c_mark_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_seed <= 1'b0;
      c_time <= 18'd0;
      c_start_bucket <= 10'd0;
      c_mark <= 1'b0;
      c_mark_value <= 18'd0;
    end else begin
      c_seed <= b_seed;
      c_time <= b_time;
      c_start_bucket <= b_start_bucket;
      c_mark <= b_mark;
      c_mark_value <= b_mark_value;
    end
  end

  // bucket table
  logic [9:0] table0 [8];
  logic [9:0] table1 [8];
  logic [9:0] mark_bucket;
  logic [9:0] new_bucket;
  logic [9:0] bucket_jump;
  logic [7:0] table_write;

  assign new_bucket = c_mark_value[17:8];
  assign bucket_jump = new_bucket - mark_bucket;

  for (genvar entry = 0; entry < 8; entry++) begin : g_table
    logic [2:0] distance;
    logic       table_clk;

    assign distance = 3'(entry) - mark_bucket[2:0] - 3'd1;
    assign table_write[entry] = c_mark && (mark_seen ? (bucket_jump[9:3] != 7'd0 || distance < bucket_jump[2:0])
                                                     : new_bucket[2:0] == 3'(entry));

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        table0[entry] <= 10'd0;
        table1[entry] <= 10'd0;
      end else begin
        table0[entry] <= count0;
        table1[entry] <= count1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 18'd0;
      mark_seen <= 1'b0;
    end else if (c_mark) begin
      mark <= c_mark_value;
      mark_seen <= 1'b1;
    end
  end

  assign mark_bucket = mark[17:8];

  // first log row of the new seed
  logic [9:0] start_age;
  logic [2:0] start_entry;
  logic [9:0] start_row0;
  logic [9:0] start_row1;

  assign start_age = mark_bucket - c_start_bucket;
  assign start_entry = start_age < 10'd8   ? c_start_bucket[2:0]
                     : start_age < 10'd512 ? mark_bucket[2:0] + 3'd1
                     :                       mark_bucket[2:0];
  assign start_row0 = table0[start_entry];
  assign start_row1 = table1[start_entry];

  // seed queue
  logic [17:0]      queue_time [DEPTH];
  logic [9:0]       queue_start0 [DEPTH];
  logic [9:0]       queue_start1 [DEPTH];
  logic [9:0]       queue_end0 [DEPTH];
  logic [9:0]       queue_end1 [DEPTH];
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0] queue_end_valid;
  logic [DEPTH-1:0] queue_overrun;
  logic [DEPTH-1:0] queue_stale;
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [4:0]       fill;
  logic             push;

  assign push = c_seed && fill != 5'(DEPTH);
  assign seed_accepted = push;
  assign seed_queue_full = c_seed && fill == 5'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      fill <= 5'd0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (head_pop) begin
        head <= head + 4'd1;
      end
      if (push && !head_pop) begin
        fill <= fill + 5'd1;
      end else if (!push && head_pop) begin
        fill <= fill - 5'd1;
      end
    end
  end

  // overrun, one queue entry a cycle
  logic [3:0]  scan_entry;
  logic [3:0]  scan_entry_q;
  logic [9:0]  scan_start0_q;
  logic [9:0]  scan_start1_q;
  logic        scan_live_q;
  logic [9:0]  scan_written0;
  logic [9:0]  scan_written1;
  logic        overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_entry <= 4'd0;
      scan_entry_q <= 4'd0;
      scan_start0_q <= 10'd0;
      scan_start1_q <= 10'd0;
      scan_live_q <= 1'b0;
    end else begin
      scan_entry <= scan_entry + 4'd1;
      scan_entry_q <= scan_entry;
      scan_start0_q <= queue_start0[scan_entry];
      scan_start1_q <= queue_start1[scan_entry];
      // an entry pushed in its scan cycle is skipped, because its old start rows were read
      scan_live_q <= !(push && tail == scan_entry);
    end
  end

  // the write counts wrap after 1024 rows, so an overrun seen once is kept for the load check
  assign scan_written0 = count0 - scan_start0_q;
  assign scan_written1 = count1 - scan_start1_q;
  assign overrun = scan_live_q && queue_valid[scan_entry_q] && (scan_written0 >= 10'd496 || scan_written1 >= 10'd496);

  // end rows and age, every entry in every cycle
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic        entry_push;
    logic [9:0]  entry_distance;
    logic        entry_closed;
    logic        entry_old;
    logic        entry_capture;
    logic        push_clk;
    logic        capture_clk;
    logic [17:0] entry_time;
    logic [9:0]  entry_start0;
    logic [9:0]  entry_start1;
    logic [9:0]  entry_end0;
    logic [9:0]  entry_end1;

    assign entry_push = push && tail == 4'(entry);

    // end rows at three buckets past the seed's own, where the mark is more than 500 ticks past the seed
    assign entry_distance = mark_early[17:8] - entry_time[17:8];
    assign entry_closed = !entry_distance[9] && (entry_distance[8:2] != 7'd0 || entry_distance[1:0] == 2'd3);
    assign entry_capture = queue_valid[entry] && !queue_end_valid[entry] && entry_closed;
    assign entry_old = entry_distance >= 10'd384 && entry_distance < 10'd976;

    ete_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (entry_push || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    ete_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (entry_capture || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge push_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_time <= 18'd0;
        entry_start0 <= 10'd0;
        entry_start1 <= 10'd0;
      end else begin
        entry_time <= c_time;
        entry_start0 <= start_row0;
        entry_start1 <= start_row1;
      end
    end

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_end0 <= 10'd0;
        entry_end1 <= 10'd0;
      end else begin
        entry_end0 <= count0;
        entry_end1 <= count1;
      end
    end

    assign queue_time[entry] = entry_time;
    assign queue_start0[entry] = entry_start0;
    assign queue_start1[entry] = entry_start1;
    assign queue_end0[entry] = entry_end0;
    assign queue_end1[entry] = entry_end1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[entry] <= 1'b0;
        queue_end_valid[entry] <= 1'b0;
        queue_overrun[entry] <= 1'b0;
        queue_stale[entry] <= 1'b0;
      end else begin
        if (entry_push) begin
          queue_valid[entry] <= 1'b1;
        end else if (head_pop && head == 4'(entry)) begin
          queue_valid[entry] <= 1'b0;
        end
        if (entry_push) begin
          queue_end_valid[entry] <= 1'b0;
        end else if (entry_capture) begin
          queue_end_valid[entry] <= 1'b1;
        end
        if (entry_push) begin
          queue_overrun[entry] <= 1'b0;
        end else if (overrun && scan_entry_q == 4'(entry)) begin
          queue_overrun[entry] <= 1'b1;
        end
        if (entry_push) begin
          queue_stale[entry] <= 1'b0;
        end else if (entry_old) begin
          queue_stale[entry] <= 1'b1;
        end
      end
    end
  end

  // exact end test of the head, so that its load starts at the first mark past t + 500 as the age check expects
  // until the bucket test records its end rows, the head takes the live counts, which can only add rows of
  // hits less than 8,960 ticks past the seed, and those never restore into its window
  logic [17:0] head_distance;
  logic        head_closed;
  logic        head_popped;

  assign head_distance = mark_early - queue_time[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_closed <= 1'b0;
      head_popped <= 1'b0;
    end else begin
      head_closed <= fill != 5'd0 && !head_distance[17] && head_distance > 18'd500;
      head_popped <= head_pop;
    end
  end

  assign head_valid = fill != 5'd0;
  assign head_time = queue_time[head];
  assign head_start0 = queue_start0[head];
  assign head_start1 = queue_start1[head];
  assign head_end0 = queue_end_valid[head] ? queue_end0[head] : count0;
  assign head_end1 = queue_end_valid[head] ? queue_end1[head] : count1;
  assign head_end_valid = queue_end_valid[head] || (head_closed && !head_popped);
  assign head_overrun = queue_overrun[head];
  assign head_stale = queue_stale[head];

endmodule
