module ete_part #(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] hit_data,
  input  logic [1:0]  hit_kind,
  input  logic        hit_valid,
  output logic        hit_ready,
  output logic [31:0] res_data,
  output logic [1:0]  res_kind,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // reset port register, so the reset tree starts from a flop and not from the
  // port's outside delay; shifting never resets a flop
  logic port_reset_n;
  logic reset_q;
  logic reset_n;

  assign port_reset_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  assign reset_n = reset_q | scan_mode;

  // chains are stitched in the layout
  assign scan_out = 4'd0;

  function automatic logic aged(input logic [9:0] mark_bucket, input logic [9:0] event_bucket);
    logic [9:0] distance;
    distance = mark_bucket - event_bucket;
    return distance >= 10'd384 && distance < 10'd976;
  endfunction

  // hit bus input register, the sorter takes a word in every cycle so hit_ready falls only in reset
  logic [31:0] in_data;
  logic [1:0]  in_kind;
  logic        in_valid;
  logic        in_offered;
  logic        word_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_data <= 32'd0;
      in_kind <= 2'b00;
      in_valid <= 1'b0;
      in_offered <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      in_data <= hit_data;
      in_kind <= hit_kind;
      in_valid <= hit_valid;
      in_offered <= hit_ready;
      hit_ready <= 1'b1;
    end
  end

  assign word_valid = in_valid && in_offered;

  // configuration
  logic         cfg_write;
  logic [7:0]   cfg_address;
  logic [15:0]  cfg_value;
  logic [255:0] pwl;
  logic [119:0] geom;
  logic [5:0]   seed_low;
  logic [5:0]   seed_high;
  logic [15:0]  seed_layers;
  logic [9:0]   widen;
  logic [15:0]  age_limit;
  logic         status_request;

  ete_part_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_value      (cfg_value),
    .pwl            (pwl),
    .geom           (geom),
    .seed_low       (seed_low),
    .seed_high      (seed_high),
    .seed_layers    (seed_layers),
    .widen          (widen),
    .age_limit      (age_limit),
    .status_request (status_request)
  );

  // hit log
  logic        log_write0;
  logic        log_write1;
  logic [8:0]  log_write_address0;
  logic [8:0]  log_write_address1;
  logic [31:0] log_write_data;
  logic [9:0]  write_count0;
  logic [9:0]  write_count1;
  logic        log_read0;
  logic        log_read1;
  logic [8:0]  log_read_address0;
  logic [8:0]  log_read_address1;
  logic [31:0] log_read_data0;
  logic [31:0] log_read_data1;
  logic [17:0] mark;
  logic        mark_seen;
  logic        head_valid;
  logic [17:0] head_time;
  logic [9:0]  head_start0;
  logic [9:0]  head_start1;
  logic [9:0]  head_end0;
  logic [9:0]  head_end1;
  logic        head_end_valid;
  logic        head_overrun;
  logic        head_stale;
  logic        head_pop;
  logic        seed_accepted;
  logic        seed_queue_full;

  ete_hit_sorter u_sorter (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_kind       (in_kind),
    .word_data       (in_data),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_value       (cfg_value),
    .seed_low        (seed_low),
    .seed_high       (seed_high),
    .seed_layers     (seed_layers),
    .widen           (widen),
    .log_write0      (log_write0),
    .log_write1      (log_write1),
    .log_address0    (log_write_address0),
    .log_address1    (log_write_address1),
    .log_data        (log_write_data),
    .write_count0    (write_count0),
    .write_count1    (write_count1),
    .mark            (mark),
    .mark_seen       (mark_seen),
    .head_valid      (head_valid),
    .head_time       (head_time),
    .head_start0     (head_start0),
    .head_start1     (head_start1),
    .head_end0       (head_end0),
    .head_end1       (head_end1),
    .head_end_valid  (head_end_valid),
    .head_overrun    (head_overrun),
    .head_stale      (head_stale),
    .head_pop        (head_pop),
    .seed_accepted   (seed_accepted),
    .seed_queue_full (seed_queue_full)
  );

  // port A writes from the sorter, port B reads for the loader
  ete_sram_2p512x32 u_log0 (
    .a_clk   (clk),
    .a_read  (1'b0),
    .a_write (log_write0),
    .a_addr  (log_write_address0),
    .a_wdata (log_write_data),
    .a_rdata (),
    .b_clk   (clk),
    .b_read  (log_read0),
    .b_write (1'b0),
    .b_addr  (log_read_address0),
    .b_wdata (32'd0),
    .b_rdata (log_read_data0)
  );

  ete_sram_2p512x32 u_log1 (
    .a_clk   (clk),
    .a_read  (1'b0),
    .a_write (log_write1),
    .a_addr  (log_write_address1),
    .a_wdata (log_write_data),
    .a_rdata (),
    .b_clk   (clk),
    .b_read  (log_read1),
    .b_write (1'b0),
    .b_addr  (log_read_address1),
    .b_wdata (32'd0),
    .b_rdata (log_read_data1)
  );

  // window loader
  logic          win_valid;
  logic [17:0]   win_seed_time;
  logic [5:0]    win_hits;
  logic [6:0]    win_pairs;
  logic          win_hit_cap;
  logic          win_pair_cap;
  logic [319:0]  win_offset;
  logic [1151:0] win_pair;
  logic          win_release;
  logic          oldest_valid;
  logic [17:0]   oldest_time;
  logic          oldest_stale;
  logic [17:0]   released_time;
  logic          released_stale;
  logic          age_drop;
  logic          overwrite_drop;
  logic          hit_cap_window;
  logic          pair_cap_window;

  ete_window_loader u_loader (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .mark            (mark),
    .mark_seen       (mark_seen),
    .age_limit       (age_limit),
    .geom            (geom),
    .write_count0    (write_count0),
    .write_count1    (write_count1),
    .head_valid      (head_valid),
    .head_time       (head_time),
    .head_start0     (head_start0),
    .head_start1     (head_start1),
    .head_end0       (head_end0),
    .head_end1       (head_end1),
    .head_end_valid  (head_end_valid),
    .head_overrun    (head_overrun),
    .head_stale      (head_stale),
    .head_pop        (head_pop),
    .log_read0       (log_read0),
    .log_read1       (log_read1),
    .log_address0    (log_read_address0),
    .log_address1    (log_read_address1),
    .log_data0       (log_read_data0),
    .log_data1       (log_read_data1),
    .win_valid       (win_valid),
    .win_seed_time   (win_seed_time),
    .win_hits        (win_hits),
    .win_pairs       (win_pairs),
    .win_hit_cap     (win_hit_cap),
    .win_pair_cap    (win_pair_cap),
    .win_offset      (win_offset),
    .win_pair        (win_pair),
    .win_release     (win_release),
    .oldest_valid    (oldest_valid),
    .oldest_time     (oldest_time),
    .oldest_stale    (oldest_stale),
    .released_time   (released_time),
    .released_stale  (released_stale),
    .age_drop        (age_drop),
    .overwrite_drop  (overwrite_drop),
    .hit_cap_window  (hit_cap_window),
    .pair_cap_window (pair_cap_window)
  );

  // candidate search
  logic        result_valid;
  logic        result_ready;
  logic [17:0] result_time;
  logic [5:0]  result_hits;
  logic [6:0]  result_pairs;
  logic [13:0] result_score;
  logic        result_hit_cap;
  logic        result_pair_cap;

  ete_search_ctrl #(
    .LANES (LANES)
  ) u_search (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_seed_time   (win_seed_time),
    .win_hits        (win_hits),
    .win_pairs       (win_pairs),
    .win_hit_cap     (win_hit_cap),
    .win_pair_cap    (win_pair_cap),
    .win_offset      (win_offset),
    .win_pair        (win_pair),
    .win_release     (win_release),
    .pwl             (pwl),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_time     (result_time),
    .result_hits     (result_hits),
    .result_pairs    (result_pairs),
    .result_score    (result_score),
    .result_hit_cap  (result_hit_cap),
    .result_pair_cap (result_pair_cap),
    .busy            ()
  );

  // result order, bound and status words
  logic        word_out_valid;
  logic [1:0]  word_out_kind;
  logic [31:0] word_out_data;
  logic        word_out_ready;
  logic        drop_result;

  ete_result_order u_order (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .mark            (mark),
    .mark_seen       (mark_seen),
    .widen           (widen),
    .oldest_valid    (oldest_valid),
    .oldest_time     (oldest_time),
    .oldest_stale    (oldest_stale),
    .released_time   (released_time),
    .released_stale  (released_stale),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_time     (result_time),
    .result_hits     (result_hits),
    .result_pairs    (result_pairs),
    .result_score    (result_score),
    .result_hit_cap  (result_hit_cap),
    .result_pair_cap (result_pair_cap),
    .seed_accepted   (seed_accepted),
    .age_drop        (age_drop),
    .overwrite_drop  (overwrite_drop),
    .seed_queue_full (seed_queue_full),
    .hit_cap_window  (hit_cap_window),
    .pair_cap_window (pair_cap_window),
    .status_request  (status_request),
    .output_drop     (drop_result),
    .word_valid      (word_out_valid),
    .word_kind       (word_out_kind),
    .word_data       (word_out_data),
    .word_ready      (word_out_ready)
  );

  // result stream output register with one skid entry
  // res_ready steers only this register, because a taken word must be replaced in the next cycle
  logic        skid_valid;
  logic        skid_old;
  logic [1:0]  skid_kind;
  logic [31:0] skid_data;
  logic        out_free;

  assign word_out_ready = !skid_valid;
  assign out_free = !res_valid || res_ready;

  // word to load next, from the skid entry ahead of the order unit
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [31:0] next_data;

  assign next_valid = skid_valid || word_out_valid;
  assign next_kind = skid_valid ? skid_kind : word_out_kind;
  assign next_data = skid_valid ? skid_data : word_out_data;

  // A word that ages in the skid entry is dropped, a result counted, because it was never offered and
  // the mark has passed it by the stale distance. The output register holds its word until it is taken.
  logic drop_second;
  logic discard;

  always_comb begin
    discard = 1'b0;
    if (next_valid && next_kind == 2'b01) begin
      discard = drop_second;
    end else if (skid_valid && skid_old) begin
      discard = 1'b1;
    end
  end

  assign drop_result = out_free && next_valid && discard && next_kind == 2'b00;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_kind <= 2'b00;
      res_data <= 32'd0;
      skid_valid <= 1'b0;
      skid_old <= 1'b0;
      skid_kind <= 2'b00;
      skid_data <= 32'd0;
    end else if (out_free) begin
      res_valid <= next_valid && !discard;
      res_kind <= next_kind;
      res_data <= next_data;
      skid_valid <= 1'b0;
    end else if (word_out_valid && word_out_ready) begin
      skid_valid <= 1'b1;
      skid_old <= 1'b0;
      skid_kind <= word_out_kind;
      skid_data <= word_out_data;
    end else if (skid_valid && !skid_kind[0] && aged(mark[17:8], skid_data[17:8])) begin
      skid_old <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_second <= 1'b0;
    end else if (out_free && next_valid && next_kind == 2'b01) begin
      drop_second <= 1'b0;
    end else if (drop_result) begin
      drop_second <= 1'b1;
    end
  end

endmodule
