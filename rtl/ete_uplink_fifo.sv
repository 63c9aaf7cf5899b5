module ete_uplink_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        space,
  output logic        stopped,
  input  logic        up_clk,
  input  logic        up_rst_n,
  output logic        word_valid,
  output logic [31:0] word,
  input  logic [1:0]  tx_free,
  output logic        up_stopped
);

  // Both sides share one set of state codes. A reset puts the write side in halt and the read
  // side in request, and the write side then leads a round of halt, stop, clear and restart that
  // the read side follows one state behind. A read side that sees the write side in a state that
  // does not follow its own goes back to request and so starts a new round. A reset can move
  // several flags at once, so each side acts on the other's state only when two successive
  // samples agree.
  localparam logic [2:0] RUN = 3'b000;
  localparam logic [2:0] HALT = 3'b100;
  localparam logic [2:0] STOP = 3'b110;
  localparam logic [2:0] CLEAR = 3'b111;
  localparam logic [2:0] RESTART = 3'b011;
  localparam logic [2:0] REQUEST = 3'b101;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] to_binary(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [2:0] write_state;
  logic [2:0] read_state;
  logic [9:0] write_binary;
  logic [9:0] write_gray;
  logic [9:0] read_binary;
  logic [9:0] read_gray;

  // crossings
  logic [2:0] read_state_seen;
  logic [2:0] write_state_seen;
  logic [9:0] read_gray_seen;
  logic [9:0] write_gray_seen;

  for (genvar i = 0; i < 3; i++) begin : g_state_sync
    ete_sync u_to_core (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (read_state[i]),
      .q     (read_state_seen[i])
    );

    ete_sync u_to_up (
      .clk   (up_clk),
      .rst_n (up_rst_n),
      .d     (write_state[i]),
      .q     (write_state_seen[i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_pointer_sync
    ete_sync u_to_core (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );

    ete_sync u_to_up (
      .clk   (up_clk),
      .rst_n (up_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  // write side
  logic [2:0] read_state_last;
  logic       read_steady;
  logic [2:0] write_state_next;
  logic       write_running;
  logic       write_clear;
  logic       write;
  logic [9:0] read_copy;
  logic [9:0] write_next;

  assign read_steady = read_state_seen == read_state_last;
  assign write_running = write_state == RUN || write_state == RESTART;
  assign write_clear = write_state == STOP && read_steady && read_state_seen == STOP;
  assign write = write_running && write_valid;
  assign write_next = write_binary + 10'(write);
  assign stopped = !write_running;

  always_comb begin
    write_state_next = write_state;
    if (read_steady) begin
      if (read_state_seen == REQUEST) begin
        write_state_next = HALT;
      end else begin
        case (write_state)
          HALT: begin
            if (read_state_seen == HALT) begin
              write_state_next = STOP;
            end
          end
          STOP: begin
            if (read_state_seen == STOP) begin
              write_state_next = CLEAR;
            end
          end
          CLEAR: begin
            if (read_state_seen == CLEAR) begin
              write_state_next = RESTART;
            end
          end
          RESTART: begin
            if (read_state_seen == RESTART || read_state_seen == RUN) begin
              write_state_next = RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_state <= HALT;
      read_state_last <= RUN;
      read_copy <= 10'd0;
      space <= 1'b0;
    end else begin
      write_state <= write_state_next;
      read_state_last <= read_state_seen;
      if (write_clear) begin
        read_copy <= 10'd0;
      end else if (write_running) begin
        read_copy <= to_binary(read_gray_seen);
      end
      space <= write_running && (write_next - read_copy) <= 10'd508;
    end
  end

  // The pointers have no reset, because a reset of one side alone must not move them. They are
  // cleared as their side enters clear, which also gives them a defined value after power-up.
  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_binary <= 10'd0;
      write_gray <= 10'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // read side
  logic [2:0]  write_state_last;
  logic        write_steady;
  logic [2:0]  read_state_next;
  logic        read_running;
  logic        read_clear;
  logic        read;
  logic [9:0]  write_copy;
  logic        read_pending;
  logic        word_loaded;
  logic [31:0] read_data;

  assign write_steady = write_state_seen == write_state_last;
  assign read_running = read_state == RUN || read_state == RESTART;
  assign read_clear = read_state == STOP && write_steady && write_state_seen == CLEAR;
  assign read = read_running && read_binary != write_copy && 2'(read_pending) + 2'(word_loaded) < tx_free;
  assign up_stopped = !read_running;
  assign word_valid = word_loaded;

  always_comb begin
    read_state_next = read_state;
    if (write_steady) begin
      if (write_state_seen == HALT) begin
        read_state_next = HALT;
      end else begin
        case (read_state)
          HALT: begin
            if (write_state_seen == STOP || write_state_seen == CLEAR) begin
              read_state_next = STOP;
            end else if (write_state_seen == RESTART || write_state_seen == RUN) begin
              read_state_next = REQUEST;
            end
          end
          STOP: begin
            if (write_state_seen == CLEAR) begin
              read_state_next = CLEAR;
            end else if (write_state_seen == RESTART || write_state_seen == RUN) begin
              read_state_next = REQUEST;
            end
          end
          CLEAR: begin
            if (write_state_seen == RESTART) begin
              read_state_next = RESTART;
            end else if (write_state_seen == STOP || write_state_seen == RUN) begin
              read_state_next = REQUEST;
            end
          end
          RESTART: begin
            if (write_state_seen == RUN) begin
              read_state_next = RUN;
            end else if (write_state_seen == STOP || write_state_seen == CLEAR) begin
              read_state_next = REQUEST;
            end
          end
          RUN: begin
            if (write_state_seen == STOP || write_state_seen == CLEAR ||
                write_state_seen == RESTART) begin
              read_state_next = REQUEST;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge up_clk or negedge up_rst_n) begin
    if (!up_rst_n) begin
      read_state <= REQUEST;
      write_state_last <= RUN;
      write_copy <= 10'd0;
      read_pending <= 1'b0;
      word_loaded <= 1'b0;
    end else begin
      read_state <= read_state_next;
      write_state_last <= write_state_seen;
      if (read_clear) begin
        write_copy <= 10'd0;
      end else if (read_running) begin
        write_copy <= to_binary(write_gray_seen);
      end
      read_pending <= read;
      word_loaded <= read_pending;
    end
  end

  always_ff @(posedge up_clk) begin
    if (read_clear) begin
      read_binary <= 10'd0;
      read_gray <= 10'd0;
    end else if (read) begin
      read_binary <= read_binary + 10'd1;
      read_gray <= to_gray(read_binary + 10'd1);
    end
  end

  // port A writes on the core clock, port B reads on the uplink clock
  logic [31:0] unused_port_a;

  ete_sram_2p512x32 u_sram (
    .a_clk   (core_clk),
    .a_read  (1'b0),
    .a_write (write),
    .a_addr  (write_binary[8:0]),
    .a_wdata (write_data),
    .a_rdata (unused_port_a),
    .b_clk   (up_clk),
    .b_read  (read),
    .b_write (1'b0),
    .b_addr  (read_binary[8:0]),
    .b_wdata (32'd0),
    .b_rdata (read_data)
  );

  // read data register at the macro
  always_ff @(posedge up_clk) begin
    word <= read_data;
  end

endmodule
