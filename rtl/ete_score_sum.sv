module ete_score_sum #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES*8-1:0] residual,
  input  logic               group_valid,
  input  logic               group_last,
  input  logic               group_fine,
  input  logic [3:0]         group_index,
  output logic [13:0]        best_score,
  output logic [3:0]         best_index,
  output logic [3:0]         coarse_index,
  output logic               coarse_done,
  output logic               fine_done
);

  localparam int LEVELS = $clog2(LANES);

  function automatic int nodes(int level);
    int count;
    count = LANES;
    for (int n = 0; n < level; n++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // lanes summed into node k of a level, and the width that their sum needs
  function automatic int leaves(int level, int k);
    int first;
    first = k << level;
    return LANES - first < (1 << level) ? LANES - first : 1 << level;
  endfunction

  function automatic int width(int level, int k);
    return $clog2(255 * leaves(level, k) + 1);
  endfunction

  // adder tree, one register stage per level
  for (genvar n = 0; n <= LEVELS; n++) begin : g_level
    localparam int COUNT = nodes(n);
    logic       valid;
    logic       last;
    logic       fine;
    logic [3:0] index;

    for (genvar k = 0; k < COUNT; k++) begin : g_node
      localparam int WIDTH = width(n, k);
      logic [WIDTH-1:0] value;

      if (n == 0) begin : g_leaf
        assign value = residual[8*k +: 8];
      end else if (2 * k + 1 < nodes(n - 1)) begin : g_add
        always_ff @(posedge clk) begin
          value <= WIDTH'(g_level[n-1].g_node[2*k].value) + WIDTH'(g_level[n-1].g_node[2*k+1].value);
        end
      end else begin : g_pass
        always_ff @(posedge clk) begin
          value <= g_level[n-1].g_node[2*k].value;
        end
      end
    end

    if (n == 0) begin : g_leaf_tag
      assign valid = group_valid;
      assign last = group_last;
      assign fine = group_fine;
      assign index = group_index;
    end else begin : g_tag
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= g_level[n-1].valid;
        end
      end

      always_ff @(posedge clk) begin
        last <= g_level[n-1].last;
        fine <= g_level[n-1].fine;
        index <= g_level[n-1].index;
      end
    end
  end

  localparam int SUM_WIDTH = width(LEVELS, 0);

  logic [SUM_WIDTH-1:0] group_sum;
  logic                 sum_valid;
  logic                 sum_last;
  logic                 sum_fine;
  logic [3:0]           sum_index;

  assign group_sum = g_level[LEVELS].g_node[0].value;
  assign sum_valid = g_level[LEVELS].valid;
  assign sum_last = g_level[LEVELS].last;
  assign sum_fine = g_level[LEVELS].fine;
  assign sum_index = g_level[LEVELS].index;

  // final add, compare with the running best and best update in one cycle
  logic [13:0] accumulated;
  logic [13:0] total;
  logic [14:0] headroom;
  logic        better;
  logic        update;

  // headroom is the best score less the sum so far, kept beside the sum, so that the compare
  // needs no adder in front of it
  assign total = accumulated + 14'(group_sum);
  assign better = $signed(15'(group_sum)) < $signed(headroom);
  assign update = sum_valid && sum_last && (better || sum_index == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= 14'd0;
      headroom <= 15'd0;
    end else if (sum_valid) begin
      if (!sum_last) begin
        accumulated <= total;
        headroom <= headroom - 15'(group_sum);
      end else begin
        accumulated <= 14'd0;
        headroom <= update ? {1'b0, total} : {1'b0, best_score};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= 14'd0;
      best_index <= 4'd0;
    end else if (update) begin
      best_score <= total;
      best_index <= sum_index;
    end
  end

  // the fine steps are placed around the coarse best, so it is kept apart
  logic coarse_end;
  logic fine_end;

  assign coarse_end = sum_valid && sum_last && !sum_fine && sum_index == 4'd15;
  assign fine_end = sum_valid && sum_last && sum_fine && sum_index == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_index <= 4'd0;
    end else if (coarse_end) begin
      coarse_index <= update ? sum_index : best_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_done <= 1'b0;
      fine_done <= 1'b0;
    end else begin
      coarse_done <= coarse_end;
      fine_done <= fine_end;
    end
  end

endmodule
