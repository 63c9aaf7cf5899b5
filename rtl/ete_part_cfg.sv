module ete_part_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [15:0]  cfg_value,
  output logic [255:0] pwl,
  output logic [119:0] geom,
  output logic [5:0]   seed_low,
  output logic [5:0]   seed_high,
  output logic [15:0]  seed_layers,
  output logic [9:0]   widen,
  output logic [15:0]  age_limit,
  output logic         status_request
);

  // one gated clock per register, written only by configuration words; the
  // gates stay open in reset so that the reset also acts on a clock edge, which
  // a simulator that starts with rst_n already low relies on
  logic [35:0] load;
  logic [35:0] load_clk;

  for (genvar index = 0; index < 36; index++) begin : g_load
    localparam logic [7:0] ADDRESS = index < 16 ? 8'(index) : index < 31 ? 8'(index - 16 + 8'h10) : 8'(index - 31 + 8'h20);

    assign load[index] = cfg_write && cfg_address == ADDRESS;

    ete_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk[index])
    );
  end

  // radius segments
  for (genvar k = 0; k < 16; k++) begin : g_pwl
    logic [15:0] segment;

    always_ff @(posedge load_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        segment <= {8'd16, 8'(16 * k)};
      end else begin
        segment <= cfg_value;
      end
    end

    assign pwl[16*k+15:16*k] = segment;
  end

  // wire separation per layer pair
  for (genvar layer = 0; layer < 15; layer++) begin : g_geom
    logic [7:0] separation;

    always_ff @(posedge load_clk[16+layer] or negedge rst_n) begin
      if (!rst_n) begin
        separation <= 8'd250;
      end else begin
        separation <= cfg_value[7:0];
      end
    end

    assign geom[8*layer+7:8*layer] = separation;
  end

  // seed selection and limits
  always_ff @(posedge load_clk[31] or negedge rst_n) begin
    if (!rst_n) begin
      seed_low <= 6'd0;
    end else begin
      seed_low <= cfg_value[5:0];
    end
  end

  always_ff @(posedge load_clk[32] or negedge rst_n) begin
    if (!rst_n) begin
      seed_high <= 6'd63;
    end else begin
      seed_high <= cfg_value[5:0];
    end
  end

  always_ff @(posedge load_clk[33] or negedge rst_n) begin
    if (!rst_n) begin
      seed_layers <= 16'h0001;
    end else begin
      seed_layers <= cfg_value;
    end
  end

  always_ff @(posedge load_clk[34] or negedge rst_n) begin
    if (!rst_n) begin
      widen <= 10'd1000;
    end else begin
      widen <= cfg_value[9:0];
    end
  end

  always_ff @(posedge load_clk[35] or negedge rst_n) begin
    if (!rst_n) begin
      age_limit <= 16'd30000;
    end else begin
      age_limit <= cfg_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= cfg_write && cfg_address == 8'hFF;
    end
  end

endmodule
