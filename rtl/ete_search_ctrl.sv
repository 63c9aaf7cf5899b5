module ete_search_ctrl #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          win_valid,
  input  logic [17:0]   win_seed_time,
  input  logic [5:0]    win_hits,
  input  logic [6:0]    win_pairs,
  input  logic          win_hit_cap,
  input  logic          win_pair_cap,
  input  logic [319:0]  win_offset,
  input  logic [1151:0] win_pair,
  output logic          win_release,
  input  logic [255:0]  pwl,
  output logic          result_valid,
  input  logic          result_ready,
  output logic [17:0]   result_time,
  output logic [5:0]    result_hits,
  output logic [6:0]    result_pairs,
  output logic [13:0]   result_score,
  output logic          result_hit_cap,
  output logic          result_pair_cap,
  output logic          busy
);

  localparam int UNITS = (LANES + 1) / 2;
  localparam int BATCHES = (32 + UNITS - 1) / UNITS;

  // the written count is kept in blocks of 2**BLOCK hits, so that no bit of it is constant
  localparam int BLOCK = (UNITS & (UNITS - 1)) == 0 ? $clog2(UNITS) : 0;
  localparam int COUNT_STEP = UNITS >> BLOCK;
  localparam int COUNT_BITS = $clog2(BATCHES * COUNT_STEP + 1);

  function automatic logic [3:0] steps_for(logic [6:0] count, int size);
    logic [3:0] steps;
    steps = 4'd0;
    for (int q = 0; q < 16; q++) begin
      if (int'(count) > q * size) begin
        steps = 4'(q + 1);
      end
    end
    return steps;
  endfunction

  // window take
  logic running;
  logic settle;
  logic take;

  // a window is taken once the last result has left, never in the cycle that it leaves, so the
  // handshake of the result stays off the many registers that a take loads
  assign take = win_valid && !running && !settle && !result_valid;
  assign busy = running;

  // issue cycles per candidate: radius batches and pair groups
  logic [3:0] hit_steps;
  logic [3:0] pair_steps;
  logic [3:0] window_batches;
  logic [3:0] window_steps;

  assign hit_steps = steps_for({1'b0, win_hits}, UNITS);
  assign pair_steps = steps_for(win_pairs, LANES);
  assign window_batches = hit_steps == 4'd0 ? 4'd1 : hit_steps;
  assign window_steps = pair_steps > window_batches ? pair_steps : window_batches;

  logic [5:0] hits;
  logic [6:0] pairs;
  logic [2:0] batch_last;
  logic [3:0] step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= 6'd0;
      pairs <= 7'd0;
      batch_last <= 3'd0;
      step_last <= 4'd0;
    end else if (take) begin
      hits <= win_hits;
      pairs <= win_pairs;
      batch_last <= 3'(window_batches - 4'd1);
      step_last <= window_steps - 4'd1;
    end
  end

  // candidates in sequence, 0 to 15 coarse and 16 to 31 fine
  logic [4:0] lane_cand;
  logic       lane_leave;

  // search results
  logic        coarse_done;
  logic        fine_done;
  logic [3:0]  coarse_index;
  logic [3:0]  best_index;
  logic [13:0] best_score;

  // radius issue
  logic [4:0] issue_cand;
  logic [2:0] issue_batch;
  logic [5:0] issue_left;
  logic       issue_done;
  logic       coarse_known;
  logic [2:0] issue_ahead;
  logic       issue_ok;
  logic [8:0] issue_offset;

  assign issue_ahead = issue_cand[2:0] - lane_cand[2:0];
  assign issue_ok = running && !issue_done && (!issue_cand[4] || coarse_known || coarse_done)
                    && issue_ahead <= 3'd4;

  always_comb begin
    if (!issue_cand[4]) begin
      issue_offset = {issue_cand[3:0], 5'b10000};
    end else if (coarse_index == 4'd15 && issue_cand[3:0] > 4'd10) begin
      issue_offset = 9'd500;
    end else begin
      issue_offset = {coarse_index, issue_cand[3:0], 1'b0};
    end
  end

  // the radius pipeline holds while its next write would land in the buffer the lanes still read
  logic       drift_valid;
  logic [2:0] drift_cand;
  logic [2:0] drift_batch;
  logic       drift_last;
  logic       segment_valid;
  logic [2:0] segment_cand;
  logic [2:0] segment_batch;
  logic       segment_last;
  logic       product_valid;
  logic [2:0] product_cand;
  logic [2:0] product_batch;
  logic       product_last;
  logic [2:0] product_ahead;
  logic       radius_stall;
  logic       radius_issue;
  logic       radius_write;
  logic       radius_enable;
  logic       radius_clk;

  logic       product_valid_next;
  logic [2:0] product_cand_next;
  logic [2:0] lane_cand_next;

  // the hold is decided a cycle ahead from the next state, to keep it off the file's write enables
  assign product_valid_next = radius_enable ? segment_valid : product_valid;
  assign product_cand_next = radius_enable ? segment_cand : product_cand;
  assign lane_cand_next = take ? 3'd0 : lane_cand[2:0] + 3'(lane_leave);
  assign product_ahead = product_cand_next - lane_cand_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_stall <= 1'b0;
    end else begin
      radius_stall <= product_valid_next && product_ahead >= 3'd2;
    end
  end

  assign radius_issue = issue_ok && !radius_stall;
  assign radius_write = product_valid && !radius_stall;
  assign radius_enable = !radius_stall && (issue_ok || drift_valid || segment_valid || product_valid);

  ete_clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (radius_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (radius_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_cand <= 5'd0;
      issue_batch <= 3'd0;
      issue_left <= 6'd0;
      issue_done <= 1'b1;
    end else if (take) begin
      issue_cand <= 5'd0;
      issue_batch <= 3'd0;
      issue_left <= win_hits;
      issue_done <= 1'b0;
    end else if (radius_issue) begin
      if (issue_batch == batch_last) begin
        issue_cand <= issue_cand + 5'd1;
        issue_batch <= 3'd0;
        issue_left <= hits;
        issue_done <= issue_cand == 5'd31;
      end else begin
        issue_batch <= issue_batch + 3'd1;
        issue_left <= issue_left > 6'(UNITS) ? issue_left - 6'(UNITS) : 6'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_known <= 1'b0;
    end else if (take) begin
      coarse_known <= 1'b0;
    end else if (coarse_done) begin
      coarse_known <= 1'b1;
    end
  end

  always_ff @(posedge radius_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_valid <= 1'b0;
      segment_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      drift_valid <= radius_issue;
      segment_valid <= drift_valid;
      product_valid <= segment_valid;
    end
  end

  always_ff @(posedge radius_clk) begin
    drift_cand <= issue_cand[2:0];
    drift_batch <= issue_batch;
    drift_last <= issue_batch == batch_last;
    segment_cand <= drift_cand;
    segment_batch <= drift_batch;
    segment_last <= drift_last;
    product_cand <= segment_cand;
    product_batch <= segment_batch;
    product_last <= segment_last;
  end

  // radius units, unit r takes hits r, r + UNITS, r + 2 UNITS and so on
  logic [UNITS-1:0][7:0] unit_radius;
  logic [UNITS-1:0]      unit_valid;

  for (genvar r = 0; r < UNITS; r++) begin : g_unit
    logic [7:0][9:0] choice;

    for (genvar k = 0; k < 8; k++) begin : g_choice
      if (k * UNITS + r < 32) begin : g_hit
        assign choice[k] = win_offset[10*(k*UNITS+r) +: 10];
      end else begin : g_none
        assign choice[k] = 10'd0;
      end
    end

    ete_radius_unit u_radius (
      .clk          (radius_clk),
      .hit_valid    (issue_left > 6'(r)),
      .offset       (choice[issue_batch]),
      .candidate    (issue_offset),
      .pwl          (pwl),
      .radius       (unit_radius[r]),
      .radius_valid (unit_valid[r])
    );
  end

  // radius file, two buffers by candidate parity, {drift valid, radius} per hit
  logic [8:0] radius_file [2][32];
  logic [COUNT_BITS-1:0] written [2];
  logic [1:0] complete;

  // one gate per buffer and batch, the last batch short where UNITS does not divide 32
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar n = 0; n < BATCHES; n++) begin : g_batch
      logic row_clk;

      ete_clock_gate u_gate (
        .clk         (clk),
        .enable      (radius_write && product_cand[0] == 1'(b) && 32'(product_batch) == n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      for (genvar h = n * UNITS; h < (n + 1) * UNITS && h < 32; h++) begin : g_entry
        always_ff @(posedge row_clk) begin
          radius_file[b][h] <= {unit_valid[h%UNITS], unit_radius[h%UNITS]};
        end
      end
    end
  end

  // entries are written in hit order, so a count of written hits stands in for a ready flag per entry
  logic [COUNT_BITS-1:0] written_next [2];
  logic [1:0]            complete_next;
  logic                  lane_buffer_next;
  logic [COUNT_BITS-1:0] ready_count;
  logic                  ready_complete;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      written_next[b] = written[b];
      complete_next[b] = complete[b];
      if (take || (lane_leave && lane_cand[0] == b[0])) begin
        written_next[b] = '0;
        complete_next[b] = 1'b0;
      end else if (radius_write && product_cand[0] == b[0]) begin
        written_next[b] = written[b] + COUNT_BITS'(COUNT_STEP);
        complete_next[b] = complete[b] || product_last;
      end
    end
  end

  assign lane_buffer_next = !take && (lane_cand[0] ^ lane_leave);

  // the lanes' own buffer is tracked in a register of its own to keep the issue decision short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
      complete <= 2'b00;
      ready_count <= '0;
      ready_complete <= 1'b0;
    end else begin
      written[0] <= written_next[0];
      written[1] <= written_next[1];
      complete <= complete_next;
      ready_count <= lane_buffer_next ? written_next[1] : written_next[0];
      ready_complete <= lane_buffer_next ? complete_next[1] : complete_next[0];
    end
  end

  // pair fetch, lane l takes pairs l, l + LANES, l + 2 LANES and so on
  logic [4:0]             fetch_cand;
  logic [3:0]             fetch_step;
  logic [6:0]             fetch_left;
  logic                   fetch_done;
  logic                   fetch_valid;
  logic                   fetch_last;
  logic [LANES-1:0][17:0] pair_word;
  logic [LANES-1:0][4:0]  fetch_i;
  logic [LANES-1:0][4:0]  fetch_j;
  logic [LANES-1:0][7:0]  fetch_gap;
  logic [LANES-1:0]       fetch_pair;
  logic [LANES-1:0]       fetch_inside;
  logic                   go;
  logic                   fetch_enable;
  logic                   fetch_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_fetch
    logic [15:0][17:0] choice;

    for (genvar q = 0; q < 16; q++) begin : g_choice
      if (q * LANES + l < 64) begin : g_pair
        assign choice[q] = win_pair[18*(q*LANES+l) +: 18];
      end else begin : g_none
        assign choice[q] = 18'd0;
      end
    end

    assign pair_word[l] = choice[fetch_step];
  end

  // the fetch registers load together, on a gated clock, when the group before them issues
  assign fetch_enable = go || (!fetch_valid && !fetch_done);

  ete_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    for (int l = 0; l < LANES; l++) begin
      fetch_i[l] <= pair_word[l][4:0];
      fetch_j[l] <= pair_word[l][9:5];
      fetch_gap[l] <= pair_word[l][17:10];
      fetch_pair[l] <= fetch_left > 7'(l);
      fetch_inside[l] <= {1'b0, pair_word[l][4:0]} < hits && {1'b0, pair_word[l][9:5]} < hits;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= !fetch_done;
      fetch_last <= fetch_step == step_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_cand <= 5'd0;
      fetch_step <= 4'd0;
      fetch_left <= 7'd0;
      fetch_done <= 1'b1;
    end else if (take) begin
      fetch_cand <= 5'd0;
      fetch_step <= 4'd0;
      fetch_left <= win_pairs;
      fetch_done <= 1'b0;
    end else if (fetch_enable && !fetch_done) begin
      if (fetch_step == step_last) begin
        fetch_cand <= fetch_cand + 5'd1;
        fetch_step <= 4'd0;
        fetch_left <= pairs;
        fetch_done <= fetch_cand == 5'd31;
      end else begin
        fetch_step <= fetch_step + 4'd1;
        fetch_left <= fetch_left > 7'(LANES) ? fetch_left - 7'(LANES) : 7'd0;
      end
    end
  end

  // issue: a group waits until every radius that it reads is written
  logic [8:0]       current [32];
  logic [LANES-1:0] lane_ready;

  // four copies of the buffer select, each for eight entries, to spread its load
  logic [3:0] view_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_buffer <= 4'd0;
    end else begin
      view_buffer <= {4{lane_buffer_next}};
    end
  end

  // the file is read as a whole, so that it is not taken for a memory, whose rows would each have
  // a write clock of their own
  logic [8:0] file_read [2][32];

  assign file_read = radius_file;

  always_comb begin
    for (int h = 0; h < 32; h++) begin
      current[h] = view_buffer[h/8] ? file_read[1][h] : file_read[0][h];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = !(fetch_pair[l] && fetch_inside[l])
                      || (6'(fetch_i[l] >> BLOCK) < 6'(ready_count) && 6'(fetch_j[l] >> BLOCK) < 6'(ready_count));
    end
  end

  assign go = fetch_valid && &lane_ready && (!fetch_last || ready_complete);
  assign lane_leave = go && fetch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cand <= 5'd0;
    end else if (take) begin
      lane_cand <= 5'd0;
    end else if (lane_leave) begin
      lane_cand <= lane_cand + 5'd1;
    end
  end

  // residual lanes
  logic [LANES-1:0][7:0] residual;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ete_residual_lane u_lane (
      .clk         (clk),
      .radius_i    (current[fetch_i[l]][7:0]),
      .drift_i     (current[fetch_i[l]][8]),
      .radius_j    (current[fetch_j[l]][7:0]),
      .drift_j     (current[fetch_j[l]][8]),
      .gap         (fetch_gap[l]),
      .pair_valid  (fetch_pair[l]),
      .pair_inside (fetch_inside[l]),
      .residual    (residual[l])
    );
  end

  // group tags, matched to the four lane stages
  logic [3:0]      tag_valid;
  logic [3:0]      tag_last;
  logic [3:0]      tag_fine;
  logic [3:0][3:0] tag_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], go};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[2:0], fetch_last};
    tag_fine <= {tag_fine[2:0], lane_cand[4]};
    tag_index <= {tag_index[2:0], lane_cand[3:0]};
  end

  ete_score_sum #(
    .LANES (LANES)
  ) u_score (
    .clk          (clk),
    .rst_n        (rst_n),
    .residual     (residual),
    .group_valid  (tag_valid[3]),
    .group_last   (tag_last[3]),
    .group_fine   (tag_fine[3]),
    .group_index  (tag_index[3]),
    .best_score   (best_score),
    .best_index   (best_index),
    .coarse_index (coarse_index),
    .coarse_done  (coarse_done),
    .fine_done    (fine_done)
  );

  // result register
  logic [8:0] best_offset;

  assign best_offset = coarse_index == 4'd15 && best_index > 4'd10 ? 9'd500 : {coarse_index, best_index, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_time <= 18'd0;
      result_hits <= 6'd0;
      result_pairs <= 7'd0;
      result_score <= 14'd0;
      result_hit_cap <= 1'b0;
      result_pair_cap <= 1'b0;
    end else if (fine_done) begin
      result_valid <= 1'b1;
      result_time <= win_seed_time - 18'd500 + 18'(best_offset);
      result_hits <= win_hits;
      result_pairs <= win_pairs;
      result_score <= best_score;
      result_hit_cap <= win_hit_cap;
      result_pair_cap <= win_pair_cap;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // the loader still shows the old window in the cycle after the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      settle <= 1'b0;
      win_release <= 1'b0;
    end else begin
      running <= take || (running && !win_release);
      settle <= win_release;
      win_release <= fine_done;
    end
  end

endmodule
