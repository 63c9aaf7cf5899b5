module ete_straw_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [3:0]   head_valid,
  input  logic [159:0] head_item,
  output logic [3:0]   pop,
  input  logic [7:0]   credit,
  input  logic         all_marked,
  input  logic [3:0]   far_ahead,
  output logic         hit_gated,
  output logic         config_data,
  output logic [15:0]  config_value,
  output logic         config_pop,
  input  logic         straw_write,
  input  logic         straw_bank,
  input  logic [8:0]   straw_address,
  input  logic [15:0]  straw_value,
  input  logic         part_write,
  input  logic [3:0]   part_targets,
  input  logic [7:0]   part_register,
  input  logic         status_request,
  output logic [7:0]   reserve,
  output logic [1:0]   hit_valid,
  output logic [1:0]   hit_masked,
  output logic [7:0]   hit_targets,
  output logic [63:0]  hit_word,
  output logic         part_valid,
  output logic [3:0]   part_mask,
  output logic [31:0]  part_word,
  output logic         part_status,
  output logic         part_busy
);

  // link fifo heads
  logic [39:0] item [4];
  logic [3:0]  is_hit;
  logic        is_header;
  logic        is_data;
  logic [3:0]  hit_ok;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      item[l] = head_item[40*l +: 40];
      is_hit[l] = head_valid[l] && item[l][39:38] == 2'b01;
    end
  end

  assign is_header = head_valid[0] && item[0][39:38] == 2'b10;
  assign is_data = head_valid[0] && item[0][39:38] == 2'b11;

  // A partition word at link 0's head takes the queue cycle of its partitions, so their hits wait
  // one cycle. Without this a hit granted with it would reach the same queue in the same cycle.
  logic [3:0] config_mask;
  logic [3:0] config_hold;

  assign config_mask = status_request ? 4'b1111 : part_targets;
  assign config_hold = (is_data && part_write) ? config_mask : 4'b0000;

  // A hit waits while its link's newest time, which bounds the hit's own from above, is four or
  // more 2,048-tick blocks ahead of the mark that every partition holds, or the partition would
  // restore its time from the wrong epoch. Until every partition has its first mark, hits of
  // unmarked partitions are discarded and none wait.
  logic [3:0] ahead;

  assign ahead = is_hit & far_ahead & {4{all_marked}};

  assign hit_gated = ahead != 4'd0;

  // a hit goes ahead only with room in every queue it reaches
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      hit_ok[l] = is_hit[l] && !ahead[l] && (config_hold & item[l][37:34]) == 4'b0000;
      for (int p = 0; p < 4; p++) begin
        if (item[l][34 + p] && !credit[2*p + l/2]) begin
          hit_ok[l] = 1'b0;
        end
      end
    end
  end

  // configuration words from link 0; a partition word waits for room in both queues of each
  // partition it reaches, and a word to be dropped leaves at once
  logic       config_ok;
  logic [7:0] config_queues;
  logic       part_room;
  logic       part_take;
  logic       write_go;

  assign config_data = is_data;
  assign config_value = item[0][15:0];
  assign config_queues = {{2{config_mask[3]}}, {2{config_mask[2]}}, {2{config_mask[1]}}, {2{config_mask[0]}}};
  assign part_room = (config_queues & ~credit) == 8'd0;
  assign config_ok = is_header || (is_data && (straw_write ? write_go : (!part_write || part_room)));
  assign config_pop = enable && config_ok;
  assign part_take = enable && is_data && part_write && part_room;

  // each bank serves the two links and the table write in turn, one a cycle
  logic [1:0] grant_a;
  logic [1:0] grant_b;
  logic [1:0] straw_take;
  logic [1:0] last_served [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic want_a;
      logic want_b;
      logic want_write;
      want_a = enable && hit_ok[2*b];
      want_b = enable && hit_ok[2*b + 1];
      want_write = enable && is_data && straw_write && straw_bank == 1'(b);
      grant_a[b] = 1'b0;
      grant_b[b] = 1'b0;
      straw_take[b] = 1'b0;
      case (last_served[b])
        2'd0: begin
          if (want_b) grant_b[b] = 1'b1;
          else if (want_write) straw_take[b] = 1'b1;
          else if (want_a) grant_a[b] = 1'b1;
        end
        2'd1: begin
          if (want_write) straw_take[b] = 1'b1;
          else if (want_a) grant_a[b] = 1'b1;
          else if (want_b) grant_b[b] = 1'b1;
        end
        default: begin
          if (want_a) grant_a[b] = 1'b1;
          else if (want_b) grant_b[b] = 1'b1;
          else if (want_write) straw_take[b] = 1'b1;
        end
      endcase
    end
  end

  assign write_go = straw_take[0] || straw_take[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served[0] <= 2'd2;
      last_served[1] <= 2'd2;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_a[b]) begin
          last_served[b] <= 2'd0;
        end else if (grant_b[b]) begin
          last_served[b] <= 2'd1;
        end else if (straw_take[b]) begin
          last_served[b] <= 2'd2;
        end
      end
    end
  end

  always_comb begin
    pop[0] = grant_a[0] || config_pop;
    pop[1] = grant_b[0];
    pop[2] = grant_a[1];
    pop[3] = grant_b[1];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        reserve[2*p + b] = (grant_a[b] && item[2*b][34 + p]) || (grant_b[b] && item[2*b + 1][34 + p]) ||
                           (part_take && config_mask[p]);
      end
    end
  end

  // lookup stage
  logic [1:0]  s1_hit;
  logic [1:0]  s1_link;
  logic [37:0] s1_fields [2];
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [8:0]  sram_address [2];
  logic [15:0] sram_value;
  logic        s1_part;
  logic [3:0]  s1_mask;
  logic [31:0] s1_word;
  logic        s1_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_hit <= 2'b00;
      s1_link <= 2'b00;
      sram_enable <= 2'b00;
      sram_write <= 2'b00;
      s1_part <= 1'b0;
      s1_mask <= 4'd0;
      s1_status <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        s1_hit[b] <= grant_a[b] || grant_b[b];
        s1_link[b] <= grant_b[b];
        sram_enable[b] <= grant_a[b] || grant_b[b] || straw_take[b];
        sram_write[b] <= straw_take[b];
      end
      s1_part <= part_take;
      s1_mask <= config_mask;
      s1_status <= status_request;
    end
  end

  // data registers are only read behind their valid flags
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      s1_fields[b] <= grant_b[b] ? item[2*b + 1][37:0] : item[2*b][37:0];
      sram_address[b] <= straw_take[b] ? straw_address :
                         (grant_b[b] ? {1'b1, item[2*b + 1][33:26]} : {1'b0, item[2*b][33:26]});
    end
    sram_value <= straw_value;
    s1_word <= status_request ? 32'hFF00_0000 : {part_register, 8'h00, config_value};
  end

  // straw entries, bank 0 for links 0 and 1
  logic [15:0] sram_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ete_sram_1p512x16 u_sram (
      .clk        (clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (sram_value),
      .read_data  (sram_data[b])
    );
  end

  // read stage
  logic [1:0]  s2_hit;
  logic [1:0]  s2_link;
  logic [37:0] s2_fields [2];
  logic        s2_part;
  logic [3:0]  s2_mask;
  logic [31:0] s2_word;
  logic        s2_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_hit <= 2'b00;
      s2_link <= 2'b00;
      s2_part <= 1'b0;
      s2_mask <= 4'd0;
      s2_status <= 1'b0;
    end else begin
      s2_hit <= s1_hit;
      s2_link <= s1_link;
      s2_part <= s1_part;
      s2_mask <= s1_mask;
      s2_status <= s1_status;
    end
  end

  always_ff @(posedge clk) begin
    s2_fields <= s1_fields;
    s2_word <= s1_word;
  end

  // correction stage, the entry register sits at the macro
  logic [1:0]  s3_hit;
  logic [1:0]  s3_link;
  logic [37:0] s3_fields [2];
  logic [15:0] entry [2];
  logic        s3_part;
  logic [3:0]  s3_mask;
  logic [31:0] s3_word;
  logic        s3_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_hit <= 2'b00;
      s3_link <= 2'b00;
      s3_part <= 1'b0;
      s3_mask <= 4'd0;
      s3_status <= 1'b0;
    end else begin
      s3_hit <= s2_hit;
      s3_link <= s2_link;
      s3_part <= s2_part;
      s3_mask <= s2_mask;
      s3_status <= s2_status;
    end
  end

  always_ff @(posedge clk) begin
    entry <= sram_data;
    s3_fields <= s2_fields;
    s3_word <= s2_word;
  end

  // corrected hits
  logic [17:0] corrected [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      corrected[b] = s3_fields[b][17:0] - {10'd0, entry[b][7:0]};
      hit_valid[b] = s3_hit[b];
      hit_masked[b] = entry[b][15];
      hit_targets[4*b +: 4] = s3_fields[b][37:34];
      hit_word[32*b +: 32] = {1'(b), s3_link[b], s3_fields[b][33:18], corrected[b][13:0]};
    end
  end

  assign part_valid = s3_part;
  assign part_mask = s3_mask;
  assign part_word = s3_word;
  assign part_status = s3_status;

  // partition configuration still in the pipeline
  assign part_busy = s1_part || s2_part || s3_part;

endmodule
