module ete_dealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   reserve,
  input  logic [1:0]   hit_valid,
  input  logic [1:0]   hit_masked,
  input  logic [7:0]   hit_targets,
  input  logic [63:0]  hit_word,
  input  logic         part_valid,
  input  logic [3:0]   part_mask,
  input  logic [31:0]  part_word,
  input  logic         part_status,
  input  logic [17:0]  mark,
  input  logic         mark_valid,
  input  logic         mark_moved,
  input  logic         hit_gated,
  output logic [7:0]   credit,
  output logic         all_marked,
  output logic [6:0]   dealt_next,
  output logic         ready,
  output logic         status_done,
  output logic [127:0] bus_data,
  output logic [7:0]   bus_kind,
  output logic [3:0]   bus_valid,
  input  logic [3:0]   bus_ready
);

  localparam int DEPTH = 4;
  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // queue writes from the straw table, indexed 2p + bank; a partition can place a hit in time only
  // after its first mark, so earlier hits are discarded
  logic [3:0] marked;
  logic [7:0] hit_write;
  logic [7:0] release_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        hit_write[2*p + b] = hit_valid[b] && hit_targets[4*b + p] && !hit_masked[b] && marked[p];
        release_slot[2*p + b] = hit_valid[b] && hit_targets[4*b + p] && (hit_masked[b] || !marked[p]);
      end
    end
  end

  // seed ranges after reset, written before any hit is dealt
  localparam logic [1:0] INIT_LOW = 2'd0;
  localparam logic [1:0] INIT_HIGH = 2'd1;
  localparam logic [1:0] INIT_DONE = 2'd2;

  logic [1:0] init_phase;
  logic [3:0] config_pending;
  logic [3:0] token_write;
  logic [3:0] free_token;
  logic [3:0] config_left;

  assign config_left = config_pending & ~token_write;
  assign ready = init_phase == INIT_DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_phase <= INIT_LOW;
      config_pending <= 4'b1111;
    end else begin
      config_pending <= config_left;
      if (config_pending != 4'd0 && config_left == 4'd0) begin
        if (init_phase == INIT_LOW) begin
          init_phase <= INIT_HIGH;
          config_pending <= 4'b1111;
        end else if (init_phase == INIT_HIGH) begin
          init_phase <= INIT_DONE;
        end
      end
    end
  end

  // A partition word from the straw table reserved its slots as it left link 0's fifo, and no hit
  // for its partitions was granted in that cycle, so it is written now ahead of any mark.
  logic [3:0] part_token;

  assign part_token = part_valid ? part_mask : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else begin
      status_done <= part_valid && part_status;
    end
  end

  // Mark tokens go out every eight cycles while the mark moves, and at once when a hit waits on
  // the mark. A token carries the mark of the cycle in which it is written, and each partition
  // writes its own as soon as both its queues are free, so a busy partition falls behind the mark
  // by at most one token interval and its wait. dealt_block is a mark block that all four hold: a
  // slot's block is tracked until every partition has written a token since, and then taken.
  logic [2:0] mark_timer;
  logic       mark_changed;
  logic       mark_slot;
  logic [3:0] mark_pending;
  logic [3:0] mark_write;
  logic       track_valid;
  logic       track_start;
  logic       track_done;
  logic [6:0] track_block;
  logic [3:0] track_written;
  logic [3:0] track_all;
  logic       gated;
  logic [6:0] dealt_block;

  // a slot's tokens can go into free queues in the cycle in which it opens
  assign all_marked = marked == 4'b1111;
  assign mark_slot = mark_valid && (mark_changed || mark_moved) && (mark_timer == 3'd7 || gated || !all_marked);
  assign track_start = mark_slot && !track_valid;
  assign track_all = (track_start ? 4'b0000 : track_written) | mark_write;
  assign track_done = (track_valid || track_start) && track_all == 4'b1111;
  assign dealt_next = !track_done ? dealt_block : (track_start ? mark[17:11] : track_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_timer <= 3'd0;
      gated <= 1'b0;
      mark_changed <= 1'b0;
      mark_pending <= 4'd0;
      marked <= 4'd0;
      track_valid <= 1'b0;
      track_block <= 7'd0;
      track_written <= 4'd0;
      dealt_block <= 7'd0;
    end else begin
      mark_timer <= mark_timer + 3'd1;
      gated <= hit_gated;
      mark_changed <= !mark_slot && (mark_changed || mark_moved);
      mark_pending <= (mark_pending | (mark_slot ? 4'b1111 : 4'b0000)) & ~mark_write;
      marked <= marked | mark_write;
      if (track_done) begin
        track_valid <= 1'b0;
        dealt_block <= dealt_next;
      end else if (track_start) begin
        track_valid <= 1'b1;
        track_block <= mark[17:11];
        track_written <= mark_write;
      end else begin
        track_written <= track_all;
      end
    end
  end

  // a token needs both queues of its partition in one cycle; seed range and mark tokens take
  // their slots when written, a partition word's were reserved
  logic [COUNT-1:0] reserved [8];
  logic [3:0]  token_ok;
  logic [33:0] token_entry [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      token_ok[p] = reserved[2*p] < COUNT'(DEPTH) && reserved[2*p + 1] < COUNT'(DEPTH) &&
                    !hit_write[2*p] && !hit_write[2*p + 1];
      free_token[p] = token_ok[p] && !part_token[p] && (config_pending[p] || mark_pending[p] || mark_slot);
      mark_write[p] = free_token[p] && !config_pending[p];
      token_write[p] = part_token[p] || free_token[p];
      if (part_token[p]) begin
        token_entry[p] = {2'b10, part_word};
      end else if (!config_pending[p]) begin
        token_entry[p] = {2'b01, 14'd0, mark};
      end else if (init_phase == INIT_LOW) begin
        token_entry[p] = {2'b10, 8'h20, 8'h00, 10'd0, 2'(p), 4'h0};
      end else begin
        token_entry[p] = {2'b10, 8'h21, 8'h00, 10'd0, 2'(p), 4'hF};
      end
    end
  end

  // queues, one per partition and bank
  logic [INDEX:0] write_pointer [8];
  logic [INDEX:0] read_pointer [8];
  logic [7:0]  queue_write;
  logic [33:0] queue_in [8];
  logic [33:0] queue_head [8];
  logic [7:0]  queue_valid;
  logic [7:0]  queue_pop;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [33:0] entry [DEPTH];

    assign queue_write[q] = hit_write[q] || token_write[q/2];
    assign queue_in[q] = token_write[q/2] ? token_entry[q/2] : {2'b00, hit_word[32*(q%2) +: 32]};
    assign queue_valid[q] = write_pointer[q] != read_pointer[q];
    assign queue_head[q] = entry[read_pointer[q][INDEX-1:0]];

    // a token written in this cycle takes the slot that a new hit would need, and a slot popped in
    // this cycle can be granted again at once, since its hit reaches the queue three cycles later
    assign credit[q] = reserved[q] + COUNT'(free_token[q/2]) < COUNT'(DEPTH) + COUNT'(queue_pop[q]);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [33:0] stored;

      ete_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_write[q] && write_pointer[q][INDEX-1:0] == INDEX'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= queue_in[q];
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[q] <= '0;
        read_pointer[q] <= '0;
        reserved[q] <= '0;
      end else begin
        if (queue_write[q]) begin
          write_pointer[q] <= write_pointer[q] + 1'b1;
        end
        if (queue_pop[q]) begin
          read_pointer[q] <= read_pointer[q] + 1'b1;
        end
        reserved[q] <= reserved[q] + COUNT'(reserve[q]) + COUNT'(free_token[q/2]) - COUNT'(release_slot[q]) -
                       COUNT'(queue_pop[q]);
      end
    end
  end

  // bus output registers
  for (genvar p = 0; p < 4; p++) begin : g_bus
    logic        hit0;
    logic        hit1;
    logic        token_both;
    logic        turn;
    logic        out_free;
    logic        offer;
    logic        emit;
    logic        from_bank1;

    assign hit0 = queue_valid[2*p] && queue_head[2*p][33:32] == 2'b00;
    assign hit1 = queue_valid[2*p + 1] && queue_head[2*p + 1][33:32] == 2'b00;
    assign token_both = queue_valid[2*p] && queue_valid[2*p + 1] && !hit0 && !hit1;
    assign out_free = !bus_valid[p] || bus_ready[p];
    assign offer = hit0 || hit1 || token_both;
    assign emit = out_free && offer;
    assign from_bank1 = hit1 && !(hit0 && !turn);
    assign queue_pop[2*p] = emit && !from_bank1;
    assign queue_pop[2*p + 1] = emit && (from_bank1 || token_both);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn <= 1'b0;
        bus_valid[p] <= 1'b0;
        bus_kind[2*p +: 2] <= 2'b00;
        bus_data[32*p +: 32] <= 32'd0;
      end else begin
        if (emit && hit0 && hit1) begin
          turn <= !turn;
        end
        if (out_free) begin
          bus_valid[p] <= offer;
          if (offer) begin
            {bus_kind[2*p +: 2], bus_data[32*p +: 32]} <= from_bank1 ? queue_head[2*p + 1] : queue_head[2*p];
          end
        end
      end
    end
  end

endmodule
