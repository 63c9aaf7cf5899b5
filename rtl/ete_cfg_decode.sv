module ete_cfg_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_data,
  input  logic [15:0] config_value,
  input  logic        config_pop,
  input  logic        part_busy,
  output logic        straw_write,
  output logic        straw_bank,
  output logic [8:0]  straw_address,
  output logic [15:0] straw_value,
  output logic        part_write,
  output logic [3:0]  part_targets,
  output logic [7:0]  part_register,
  output logic        status_request,
  output logic [8:0]  skew,
  output logic [7:0]  link_timeout,
  output logic [23:0] deal_low,
  output logic [23:0] deal_high,
  output logic        part_dropped
);

  logic [15:0] address;

  // address decode
  logic top_write;

  assign straw_write = config_data && address[15:10] == 6'd0;
  assign straw_bank = address[9];
  assign straw_address = address[8:0];
  assign straw_value = config_value;
  assign status_request = config_data && address == 16'h1002;
  assign part_register = address[7:0];
  assign top_write = config_pop && config_data;

  always_comb begin
    part_targets = 4'b0000;
    if (address[15:10] == 6'b001000) begin
      part_targets[address[9:8]] = 1'b1;
    end else if (address[15:8] == 8'h2F) begin
      part_targets = 4'b1111;
    end
  end

  // A partition word that finds the previous one still in the straw table pipeline is taken from
  // the link fifo and dropped, so taken words are at least four cycles apart.
  logic part_request;

  assign part_request = config_data && (part_targets != 4'b0000 || status_request);
  assign part_write = part_request && !part_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_dropped <= 1'b0;
    end else begin
      part_dropped <= config_pop && part_request && part_busy;
    end
  end

  // address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 16'd0;
    end else if (config_pop) begin
      address <= config_data ? address + 16'd1 : config_value;
    end
  end

  // top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew <= 9'd128;
      link_timeout <= 8'd32;
    end else if (top_write) begin
      if (address == 16'h1000) begin
        skew <= config_value[8:0];
      end
      // the front end sends a time at least every 16 cycles, so a shorter timeout is raised to 16
      if (address == 16'h1001) begin
        link_timeout <= (config_value[7:4] == 4'd0) ? 8'd16 : config_value[7:0];
      end
    end
  end

  // deal ranges, one gate for both registers of a partition
  for (genvar p = 0; p < 4; p++) begin : g_deal
    logic low_write;
    logic high_write;
    logic deal_clk;

    assign low_write = top_write && address == 16'h1010 + 16'(2 * p);
    assign high_write = top_write && address == 16'h1011 + 16'(2 * p);

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      (low_write || high_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (deal_clk)
    );

    always_ff @(posedge deal_clk or negedge rst_n) begin
      if (!rst_n) begin
        deal_low[6*p +: 6] <= (p == 0) ? 6'd0 : 6'(16 * p - 1);
        deal_high[6*p +: 6] <= (p == 3) ? 6'd63 : 6'(16 * p + 16);
      end else begin
        if (low_write) begin
          deal_low[6*p +: 6] <= config_value[5:0];
        end
        if (high_write) begin
          deal_high[6*p +: 6] <= config_value[5:0];
        end
      end
    end
  end

endmodule
