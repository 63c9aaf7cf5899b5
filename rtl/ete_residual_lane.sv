module ete_residual_lane (
  input  logic       clk,
  input  logic [7:0] radius_i,
  input  logic       drift_i,
  input  logic [7:0] radius_j,
  input  logic       drift_j,
  input  logic [7:0] gap,
  input  logic       pair_valid,
  input  logic       pair_inside,
  output logic [7:0] residual
);

  // radius read register
  logic [7:0] read_i;
  logic [7:0] read_j;
  logic [7:0] read_gap;
  logic       read_empty;
  logic       read_saturate;

  always_ff @(posedge clk) begin
    read_i <= radius_i;
    read_j <= radius_j;
    read_gap <= gap;
    read_empty <= !pair_valid;
    read_saturate <= !(drift_i && drift_j && pair_inside);
  end

  // sum and difference of the radii
  logic [8:0] sum;
  logic [7:0] difference;
  logic [7:0] sum_gap;
  logic       sum_empty;
  logic       sum_saturate;

  always_ff @(posedge clk) begin
    sum <= {1'b0, read_i} + {1'b0, read_j};
    difference <= read_i >= read_j ? read_i - read_j : read_j - read_i;
    sum_gap <= read_gap;
    sum_empty <= read_empty;
    sum_saturate <= read_saturate;
  end

  // distances from the two tangents
  logic [8:0] outer;
  logic [7:0] inner;
  logic       distance_empty;
  logic       distance_saturate;

  always_ff @(posedge clk) begin
    outer <= sum >= {1'b0, sum_gap} ? sum - {1'b0, sum_gap} : {1'b0, sum_gap} - sum;
    inner <= difference >= sum_gap ? difference - sum_gap : sum_gap - difference;
    distance_empty <= sum_empty;
    distance_saturate <= sum_saturate;
  end

  // nearer tangent; the inner distance never exceeds 255, so no clamp is needed
  logic [7:0] nearer;

  assign nearer = outer < {1'b0, inner} ? outer[7:0] : inner;

  always_ff @(posedge clk) begin
    if (distance_empty) begin
      residual <= 8'd0;
    end else if (distance_saturate) begin
      residual <= 8'hFF;
    end else begin
      residual <= nearer;
    end
  end

endmodule
