module ete_arrival_mark (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  time_valid,
  input  logic [71:0] time_value,
  input  logic [3:0]  live,
  input  logic [8:0]  skew,
  output logic [17:0] mark,
  output logic        mark_valid,
  output logic [17:0] reference_time,
  output logic        mark_moved
);

  function automatic logic later(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] difference;
    difference = a - b;
    return difference != 18'd0 && !difference[17];
  endfunction

  // latest time of each link
  logic [17:0] latest [4];
  logic [3:0]  seen;
  logic [3:0]  usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!live[k]) begin
          seen[k] <= 1'b0;
        end else if (time_valid[k]) begin
          seen[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_latest
    logic latest_clk;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      ((live[k] && time_valid[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (latest_clk)
    );

    always_ff @(posedge latest_clk or negedge rst_n) begin
      if (!rst_n) begin
        latest[k] <= 18'd0;
      end else begin
        latest[k] <= time_value[18*k +: 18];
      end
    end
  end

  assign usable = seen & live;

  // oldest live link, in pairs and then across the pairs
  logic [17:0] pair_time [2];
  logic [1:0]  pair_valid;
  logic        oldest_valid;
  logic [17:0] oldest_time;
  logic        candidate_valid;
  logic [17:0] candidate;

  // After every link was silent, the first link back is the only usable one, and its time goes
  // straight to the candidate, two cycles ahead of the pairs, so that its hits wait on the new mark
  // for as short a time as possible. No hit of another link is then on its way to the queues.
  logic [3:0]  arriving;
  logic [3:0]  returned_link;
  logic        returned;
  logic [17:0] returned_time;

  assign arriving = time_valid & live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_link <= 4'd0;
    end else if (mark_valid && usable == 4'd0 && (arriving == 4'b0001 || arriving == 4'b0010 ||
                                                  arriving == 4'b0100 || arriving == 4'b1000)) begin
      returned_link <= arriving;
    end else begin
      returned_link <= 4'd0;
    end
  end

  assign returned = returned_link != 4'd0;

  always_comb begin
    returned_time = 18'd0;
    for (int k = 0; k < 4; k++) begin
      returned_time = returned_time | (latest[k] & {18{returned_link[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_time[0] <= 18'd0;
      pair_time[1] <= 18'd0;
      pair_valid <= 2'b00;
      oldest_valid <= 1'b0;
      oldest_time <= 18'd0;
      candidate_valid <= 1'b0;
      candidate <= 18'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        pair_valid[i] <= usable[2*i] || usable[2*i + 1];
        if (usable[2*i] && (!usable[2*i + 1] || !later(latest[2*i], latest[2*i + 1]))) begin
          pair_time[i] <= latest[2*i];
        end else begin
          pair_time[i] <= latest[2*i + 1];
        end
      end
      oldest_valid <= pair_valid != 2'b00;
      if (pair_valid[0] && (!pair_valid[1] || !later(pair_time[0], pair_time[1]))) begin
        oldest_time <= pair_time[0];
      end else begin
        oldest_time <= pair_time[1];
      end
      candidate_valid <= oldest_valid || returned;
      candidate <= (returned ? returned_time : oldest_time) - {9'd0, skew};
    end
  end

  // the mark never moves back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 18'd0;
      mark_valid <= 1'b0;
      mark_moved <= 1'b0;
    end else begin
      mark_moved <= 1'b0;
      if (candidate_valid && (!mark_valid || later(candidate, mark))) begin
        mark <= candidate;
        mark_valid <= 1'b1;
        mark_moved <= 1'b1;
      end
    end
  end

  // A rejoining link extends its first time from the mark itself, which lies behind every link
  // time. The mark holds zero until it is valid.
  assign reference_time = mark;

endmodule
