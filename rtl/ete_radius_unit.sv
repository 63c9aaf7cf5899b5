module ete_radius_unit (
  input  logic         clk,
  input  logic         hit_valid,
  input  logic [9:0]   offset,
  input  logic [8:0]   candidate,
  input  logic [255:0] pwl,
  output logic [7:0]   radius,
  output logic         radius_valid
);

  // drift time
  logic [10:0] drift;
  logic        drift_hit;

  always_ff @(posedge clk) begin
    drift <= {1'b0, offset} - {2'b00, candidate};
    drift_hit <= hit_valid;
  end

  // segment select
  logic [15:0] segment;
  logic [7:0]  slope;
  logic [7:0]  base;
  logic [4:0]  fraction;
  logic        in_range;

  assign segment = pwl[16*drift[8:5] +: 16];

  always_ff @(posedge clk) begin
    slope <= segment[15:8];
    base <= segment[7:0];
    fraction <= drift[4:0];
    in_range <= drift_hit && !drift[10] && drift[9:0] <= 10'd500;
  end

  // slope times fraction, of which the radius takes the part above 1/32
  logic [12:0] product;
  logic [7:0]  step;
  logic [7:0]  step_base;
  logic        product_valid;

  assign product = slope * fraction;

  always_ff @(posedge clk) begin
    step <= 8'(product >> 5);
    step_base <= base;
    product_valid <= in_range;
  end

  // base plus step, saturated, written into the radius file by the caller
  logic [8:0] sum;

  assign sum = {1'b0, step_base} + {1'b0, step};
  assign radius = sum[8] ? 8'hFF : sum[7:0];
  assign radius_valid = product_valid;

endmodule
