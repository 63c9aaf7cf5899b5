module ete_link_rx #(
  parameter bit CONFIG_ENABLE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] link_data,
  input  logic        link_valid,
  input  logic [7:0]  link_timeout,
  input  logic [17:0] reference_time,
  input  logic        reference_valid,
  input  logic [23:0] deal_low,
  input  logic [23:0] deal_high,
  input  logic        pop,
  output logic        head_valid,
  output logic [39:0] head_item,
  output logic        time_valid,
  output logic [17:0] time_value,
  output logic        live,
  input  logic [6:0]  dealt_next,
  output logic        far_ahead,
  output logic [1:0]  framing_errors,
  output logic [1:0]  lost_words,
  output logic        timeout
);

  localparam int DEPTH = 4;
  localparam int INDEX = $clog2(DEPTH);

  // input register
  logic [19:0] word;
  logic        word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 20'd0;
      word_valid <= 1'b0;
    end else begin
      word <= link_data;
      word_valid <= link_valid;
    end
  end

  // word types
  logic is_time;
  logic is_head;
  logic is_tail;
  logic is_config;

  assign is_time = word_valid && word[19:18] == 2'b00;
  assign is_head = word_valid && word[19:18] == 2'b01;
  assign is_tail = word_valid && word[19:18] == 2'b10;
  assign is_config = word_valid && word[19:18] == 2'b11;

  // pending head
  logic       head_pending;
  logic [1:0] head_layer;
  logic [5:0] head_tube;
  logic [7:0] head_tot;
  logic       head_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pending <= 1'b0;
    end else if (word_valid) begin
      head_pending <= is_head;
    end
  end

  ete_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (is_head || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_layer <= 2'd0;
      head_tube <= 6'd0;
      head_tot <= 8'd0;
    end else begin
      head_layer <= word[17:16];
      head_tube <= word[15:10];
      head_tot <= word[9:2];
    end
  end

  // liveness
  logic [7:0]  idle_count;
  logic [7:0]  idle_next;
  logic        expired;
  logic        has_time;
  logic        on_mark;
  logic [17:0] latest;
  logic        advance;
  logic        latest_clk;

  assign idle_next = word_valid ? 8'd0 : (idle_count == 8'hFF ? idle_count : idle_count + 8'd1);
  assign timeout = on_mark && expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 8'd0;
      expired <= 1'b0;
    end else begin
      idle_count <= idle_next;
      expired <= idle_next != 8'd0 && idle_next >= link_timeout;
    end
  end

  // Every time word and hit tail moves forward from the arrival mark, which lies behind every link's
  // time, so all links share one epoch also after a silence or a clock stop. Before the first mark
  // a link moves forward from its own latest time.
  logic [17:0] base;
  logic [17:0] extended;

  assign base = reference_valid ? reference_time : (has_time ? latest : 18'd0);
  assign extended = {base[17:16] + 2'(word[15:0] < base[15:0]), word[15:0]};
  assign advance = is_time || (is_tail && head_pending);

  // a link is on the mark from the cycle in which its first time arrives
  assign live = on_mark || advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_mark <= 1'b0;
      has_time <= 1'b0;
    end else if (advance) begin
      on_mark <= 1'b1;
      has_time <= 1'b1;
    end else if (timeout) begin
      on_mark <= 1'b0;
      has_time <= 1'b0;
    end
  end

  ete_clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest <= 18'd0;
    end else begin
      latest <= extended;
    end
  end

  // The newest time four or more 2,048-tick blocks past the mark that every partition holds. It is
  // taken from the next values of both, so it matches them in every cycle and stays off the grant
  // path.
  logic [6:0] newest_distance;

  assign newest_distance = (advance ? extended[17:11] : latest[17:11]) - dealt_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_ahead <= 1'b0;
    end else begin
      far_ahead <= newest_distance >= 7'd4 && newest_distance < 7'd64;
    end
  end

  // deal ranges
  logic [3:0] targets;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      targets[p] = head_tube >= deal_low[6*p +: 6] && head_tube <= deal_high[6*p +: 6];
    end
  end

  // framing; after a lost word on link 0 its data words wait for the next header, so that a
  // lost word can not shift the rest of a packet
  logic        item_valid;
  logic [39:0] item;
  logic        head_lost;
  logic        word_lost;
  logic        is_header;
  logic        is_data;
  logic        ignore_data;

  assign is_header = is_config && CONFIG_ENABLE && word[17:16] == 2'b00;
  assign is_data = is_config && CONFIG_ENABLE && word[17:16] == 2'b01;

  always_comb begin
    item_valid = 1'b0;
    item = {2'b01, targets, head_layer, head_tube, head_tot, extended};
    if (is_tail && head_pending) begin
      item_valid = 1'b1;
    end else if (is_header || (is_data && !ignore_data)) begin
      item_valid = 1'b1;
      item = {1'b1, word[16], 22'd0, word[15:0]};
    end
  end

  assign head_lost = head_pending && word_valid && !is_tail;
  assign word_lost = (is_tail && !head_pending) || (is_config && !CONFIG_ENABLE);

  // hits and configuration words queue here
  logic [INDEX:0] write_pointer;
  logic [INDEX:0] read_pointer;
  logic [INDEX:0] occupancy;
  logic           full;
  logic           push;
  logic [39:0]    entry [DEPTH];

  assign occupancy = write_pointer - read_pointer;
  assign full = occupancy[INDEX];
  assign push = item_valid && !full;
  assign head_valid = occupancy != 0;
  assign head_item = entry[read_pointer[INDEX-1:0]];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] stored;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[INDEX-1:0] == INDEX'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= item;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      // the packet address restarts at zero, so data words wait for a new header
      ignore_data <= 1'b1;
    end else begin
      if (CONFIG_ENABLE && item_valid && full) begin
        ignore_data <= 1'b1;
      end else if (is_header) begin
        ignore_data <= 1'b0;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // A time word waits beside the fifo until every item that came before it has been popped, and a
  // hit gives its time as it enters the empty fifo and while it waits at the head. Every item ahead
  // of that hit has been popped by then, so a mark built on either reaches the partition queues at
  // least two cycles after the hits ahead of it. The first slot holds the oldest waiting time word,
  // and a newer one replaces the second slot, because only the latest time behind a run of hits
  // matters to the mark.
  logic           first_valid;
  logic [17:0]    first_time;
  logic [INDEX:0] first_position;
  logic           second_valid;
  logic [17:0]    second_time;
  logic [INDEX:0] second_position;
  logic           first_left;
  logic           first_out;
  logic           first_take;
  logic           second_take;
  logic           first_clk;
  logic           second_clk;
  logic           head_hit;
  logic           enter_hit;

  assign first_out = first_valid && read_pointer == first_position;
  assign head_hit = head_valid && head_item[39:38] == 2'b01;
  assign enter_hit = is_tail && head_pending && occupancy == 0;
  assign first_left = first_valid && !first_out;

  // a hit at the head, or entering the empty fifo, is later in the link's order than a time word
  // leaving now, so its time wins
  assign time_valid = first_out || head_hit || enter_hit;
  assign time_value = head_hit ? head_item[17:0] : (enter_hit ? extended : first_time);

  // a new time word goes to the first slot when that is empty or empties now without a second
  assign first_take = is_time && !first_left && !(first_out && second_valid);
  assign second_take = is_time && !first_take;

  ete_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_out || first_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_time <= 18'd0;
      first_position <= '0;
    end else if (first_take) begin
      first_valid <= 1'b1;
      first_time <= extended;
      first_position <= write_pointer;
    end else begin
      first_valid <= second_valid;
      first_time <= second_time;
      first_position <= second_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (second_take) begin
      second_valid <= 1'b1;
    end else if (first_out) begin
      second_valid <= 1'b0;
    end
  end

  ete_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_time <= 18'd0;
      second_position <= '0;
    end else begin
      second_time <= extended;
      second_position <= write_pointer;
    end
  end

  // event counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors <= 2'd0;
      lost_words <= 2'd0;
    end else begin
      framing_errors <= {1'b0, head_lost} + {1'b0, word_lost};
      lost_words <= (item_valid && full) ? (item[39:38] == 2'b01 ? 2'd2 : 2'd1) : 2'd0;
    end
  end

endmodule
