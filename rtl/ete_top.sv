module ete_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [19:0] link0_data,
  input  logic [19:0] link1_data,
  input  logic [19:0] link2_data,
  input  logic [19:0] link3_data,
  input  logic        link0_valid,
  input  logic        link1_valid,
  input  logic        link2_valid,
  input  logic        link3_valid,
  input  logic        up_clk,
  input  logic        up_rst_n,
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // resets
  logic core_reset_n;
  logic up_reset_n;

  ete_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  ete_reset_sync u_up_reset (
    .clk       (up_clk),
    .rst_n_in  (up_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (up_reset_n)
  );

  // partition resets, one register each
  logic [3:0] part_reset_q;
  logic [3:0] part_rst_n;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      part_reset_q <= 4'd0;
    end else begin
      part_reset_q <= 4'b1111;
    end
  end

  assign part_rst_n = part_reset_q | {4{scan_mode}};

  // top registers
  logic [8:0]  skew;
  logic [7:0]  link_timeout;
  logic [23:0] deal_low;
  logic [23:0] deal_high;

  // link intake
  logic [19:0]  link_data [4];
  logic [3:0]   link_valid;
  logic [3:0]   head_valid;
  logic [159:0] head_item;
  logic [3:0]   pop;
  logic [3:0]   live;
  logic [3:0]   far_ahead;
  logic [6:0]   dealt_next;
  logic [7:0]   framing_errors;
  logic [7:0]   lost_words;
  logic [3:0]   timeouts;
  logic [3:0]   time_valid;
  logic [71:0]  time_value;
  logic [17:0]  reference_time;
  logic         mark_valid;

  assign link_data[0] = link0_data;
  assign link_data[1] = link1_data;
  assign link_data[2] = link2_data;
  assign link_data[3] = link3_data;
  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};

  for (genvar k = 0; k < 4; k++) begin : g_link
    ete_link_rx #(
      .CONFIG_ENABLE (k == 0)
    ) u_link_rx (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .link_data      (link_data[k]),
      .link_valid     (link_valid[k]),
      .link_timeout   (link_timeout),
      .reference_time (reference_time),
      .reference_valid (mark_valid),
      .deal_low       (deal_low),
      .deal_high      (deal_high),
      .pop            (pop[k]),
      .head_valid     (head_valid[k]),
      .head_item      (head_item[40*k +: 40]),
      .time_valid     (time_valid[k]),
      .time_value     (time_value[18*k +: 18]),
      .live           (live[k]),
      .dealt_next     (dealt_next),
      .far_ahead      (far_ahead[k]),
      .framing_errors (framing_errors[2*k +: 2]),
      .lost_words     (lost_words[2*k +: 2]),
      .timeout        (timeouts[k])
    );
  end

  // configuration packets
  logic        config_data;
  logic [15:0] config_value;
  logic        config_pop;
  logic        straw_write;
  logic        straw_bank;
  logic [8:0]  straw_address;
  logic [15:0] straw_value;
  logic        part_write;
  logic [3:0]  part_targets;
  logic [7:0]  part_register;
  logic        status_request;
  logic        part_dropped;
  logic        part_busy;

  ete_cfg_decode u_cfg_decode (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .config_data    (config_data),
    .config_value   (config_value),
    .config_pop     (config_pop),
    .part_busy      (part_busy),
    .straw_write    (straw_write),
    .straw_bank     (straw_bank),
    .straw_address  (straw_address),
    .straw_value    (straw_value),
    .part_write     (part_write),
    .part_targets   (part_targets),
    .part_register  (part_register),
    .status_request (status_request),
    .skew           (skew),
    .link_timeout   (link_timeout),
    .deal_low       (deal_low),
    .deal_high      (deal_high),
    .part_dropped   (part_dropped)
  );

  // straw table lookup and correction
  logic        deal_ready;
  logic [7:0]  credit;
  logic        all_marked;
  logic        hit_gated;
  logic [7:0]  reserve;
  logic [1:0]  hit_valid;
  logic [1:0]  hit_masked;
  logic [7:0]  hit_targets;
  logic [63:0] hit_word;
  logic        part_valid;
  logic [3:0]  part_mask;
  logic [31:0] part_word;
  logic        part_status;

  ete_straw_table u_straw_table (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .enable         (deal_ready),
    .head_valid     (head_valid),
    .head_item      (head_item),
    .pop            (pop),
    .credit         (credit),
    .all_marked     (all_marked),
    .far_ahead      (far_ahead),
    .hit_gated      (hit_gated),
    .config_data    (config_data),
    .config_value   (config_value),
    .config_pop     (config_pop),
    .straw_write    (straw_write),
    .straw_bank     (straw_bank),
    .straw_address  (straw_address),
    .straw_value    (straw_value),
    .part_write     (part_write),
    .part_targets   (part_targets),
    .part_register  (part_register),
    .status_request (status_request),
    .reserve        (reserve),
    .hit_valid      (hit_valid),
    .hit_masked     (hit_masked),
    .hit_targets    (hit_targets),
    .hit_word       (hit_word),
    .part_valid     (part_valid),
    .part_mask      (part_mask),
    .part_word      (part_word),
    .part_status    (part_status),
    .part_busy      (part_busy)
  );

  // arrival mark
  logic [17:0] mark;
  logic        mark_moved;

  ete_arrival_mark u_arrival_mark (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .time_valid (time_valid),
    .time_value (time_value),
    .live       (live),
    .skew       (skew),
    .mark       (mark),
    .mark_valid (mark_valid),
    .reference_time (reference_time),
    .mark_moved (mark_moved)
  );

  // dealer and partition hit buses
  logic         status_done;
  logic [127:0] bus_data;
  logic [7:0]   bus_kind;
  logic [3:0]   bus_valid;
  logic [3:0]   bus_ready;

  ete_dealer u_dealer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .hit_valid    (hit_valid),
    .hit_masked   (hit_masked),
    .hit_targets  (hit_targets),
    .hit_word     (hit_word),
    .part_valid   (part_valid),
    .part_mask    (part_mask),
    .part_word    (part_word),
    .part_status  (part_status),
    .mark         (mark),
    .mark_valid   (mark_valid),
    .mark_moved   (mark_moved),
    .hit_gated    (hit_gated),
    .credit       (credit),
    .all_marked   (all_marked),
    .dealt_next   (dealt_next),
    .ready        (deal_ready),
    .status_done  (status_done),
    .bus_data     (bus_data),
    .bus_kind     (bus_kind),
    .bus_valid    (bus_valid),
    .bus_ready    (bus_ready)
  );

  // partitions
  logic [127:0] res_data;
  logic [7:0]   res_kind;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;

  ete_part u_part0 (
    .clk       (core_clk),
    .rst_n     (part_rst_n[0]),
    .hit_data  (bus_data[31:0]),
    .hit_kind  (bus_kind[1:0]),
    .hit_valid (bus_valid[0]),
    .hit_ready (bus_ready[0]),
    .res_data  (res_data[31:0]),
    .res_kind  (res_kind[1:0]),
    .res_valid (res_valid[0]),
    .res_ready (res_ready[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  ete_part u_part1 (
    .clk       (core_clk),
    .rst_n     (part_rst_n[1]),
    .hit_data  (bus_data[63:32]),
    .hit_kind  (bus_kind[3:2]),
    .hit_valid (bus_valid[1]),
    .hit_ready (bus_ready[1]),
    .res_data  (res_data[63:32]),
    .res_kind  (res_kind[3:2]),
    .res_valid (res_valid[1]),
    .res_ready (res_ready[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  ete_part u_part2 (
    .clk       (core_clk),
    .rst_n     (part_rst_n[2]),
    .hit_data  (bus_data[95:64]),
    .hit_kind  (bus_kind[5:4]),
    .hit_valid (bus_valid[2]),
    .hit_ready (bus_ready[2]),
    .res_data  (res_data[95:64]),
    .res_kind  (res_kind[5:4]),
    .res_valid (res_valid[2]),
    .res_ready (res_ready[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  ete_part u_part3 (
    .clk       (core_clk),
    .rst_n     (part_rst_n[3]),
    .hit_data  (bus_data[127:96]),
    .hit_kind  (bus_kind[7:6]),
    .hit_valid (bus_valid[3]),
    .hit_ready (bus_ready[3]),
    .res_data  (res_data[127:96]),
    .res_kind  (res_kind[7:6]),
    .res_valid (res_valid[3]),
    .res_ready (res_ready[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // the top chains are stitched in the layout
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[17:16];
  assign scan_out[17:16] = 2'b00;

  // merge and uplink
  logic        write_valid;
  logic [31:0] write_data;
  logic        fifo_space;
  logic        fifo_stopped;
  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  tx_free;
  logic        up_stopped;

  ete_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .res_data       (res_data),
    .res_kind       (res_kind),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .fifo_space     (fifo_space),
    .fifo_stopped   (fifo_stopped),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .mark_block     (mark[17:12]),
    .status_request (status_done),
    .framing_errors (framing_errors),
    .lost_words     (lost_words),
    .timeouts       (timeouts),
    .part_dropped   (part_dropped)
  );

  ete_uplink_fifo u_uplink_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .space       (fifo_space),
    .stopped     (fifo_stopped),
    .up_clk      (up_clk),
    .up_rst_n    (up_reset_n),
    .word_valid  (word_valid),
    .word        (word),
    .tx_free     (tx_free),
    .up_stopped  (up_stopped)
  );

  ete_record_tx u_record_tx (
    .clk        (up_clk),
    .rst_n      (up_reset_n),
    .word_valid (word_valid),
    .word       (word),
    .stopped    (up_stopped),
    .free       (tx_free),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready)
  );

endmodule
