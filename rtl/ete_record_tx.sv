module ete_record_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        stopped,
  output logic [1:0]  free,
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready
);

  logic        head_valid;
  logic        second_valid;
  logic [31:0] second;
  logic        take;
  logic        first_word;

  assign take = rec_valid && rec_ready;
  assign first_word = rec_data[31:30] == 2'b01;

  // An event record is offered only with its second word behind it. While the fifo is being
  // cleared no new word is offered and the words held back are dropped, but the second word of an
  // offered record still follows it, so no half record reaches the bus.
  logic        next_head_valid;
  logic [31:0] next_head;
  logic        next_second_valid;
  logic [31:0] next_second;
  logic        next_offer;
  logic        keep;

  always_comb begin
    next_head_valid = head_valid;
    next_head = rec_data;
    next_second_valid = second_valid;
    next_second = second;
    if (take) begin
      next_head_valid = second_valid;
      next_head = second;
      next_second_valid = 1'b0;
    end
    keep = (rec_valid && !take) || (take && first_word && second_valid);
    if (stopped) begin
      if (!keep) begin
        next_head_valid = 1'b0;
        next_second_valid = 1'b0;
      end else if (!take && !first_word) begin
        next_second_valid = 1'b0;
      end
      next_offer = keep;
    end else begin
      if (word_valid) begin
        if (!next_head_valid) begin
          next_head_valid = 1'b1;
          next_head = word;
        end else begin
          next_second_valid = 1'b1;
          next_second = word;
        end
      end
      next_offer = next_head_valid && (next_head[31:30] != 2'b01 || next_second_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      second <= 32'd0;
      rec_data <= 32'd0;
      rec_valid <= 1'b0;
      free <= 2'd0;
    end else begin
      head_valid <= next_head_valid;
      second_valid <= next_second_valid;
      second <= next_second;
      rec_data <= next_head;
      rec_valid <= next_offer;
      free <= 2'd2 - 2'(next_head_valid) - 2'(next_second_valid);
    end
  end

endmodule
