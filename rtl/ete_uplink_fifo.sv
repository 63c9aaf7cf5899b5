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

  // Each side steps through run 00, stop 10, clear 11 and restart 01, one flag at a time. The
  // write side clears its pointer once it sees the read side stopped, and the read side clears
  // its own once it sees the write side cleared, so the write side leads every round. A read side
  // that is still cleared when a new round starts goes back to stop.
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b10;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] RESTART = 2'b01;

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

  logic [1:0] write_state;
  logic [1:0] read_state;
  logic [9:0] write_binary;
  logic [9:0] write_gray;
  logic [9:0] read_binary;
  logic [9:0] read_gray;

  // crossings
  logic [1:0] read_state_seen;
  logic [1:0] write_state_seen;
  logic [9:0] read_gray_seen;
  logic [9:0] write_gray_seen;

  for (genvar i = 0; i < 2; i++) begin : g_state_sync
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
  logic [1:0] read_state_last;
  logic       read_side_stop;
  logic       read_side_stopped;
  logic       write_running;
  logic       write_clear;
  logic       write_cleared;
  logic       write;
  logic [9:0] read_copy;
  logic [9:0] write_next;

  // a lone stop view can be the two flags of a restart landing a cycle apart, so it must hold twice
  assign read_side_stop = read_state_seen == STOP && read_state_last == STOP;
  assign read_side_stopped = read_state_seen == CLEAR || read_side_stop;
  assign write_running = !write_state[1];
  assign write_clear = write_state == STOP && read_side_stop;
  assign write = write_running && write_valid;
  assign write_next = write_binary + 10'(write);
  assign stopped = !write_running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_state <= STOP;
      read_state_last <= RUN;
      read_copy <= 10'd0;
      space <= 1'b0;
      write_cleared <= 1'b0;
    end else begin
      read_state_last <= read_state_seen;
      write_cleared <= write_clear;
      case (write_state)
        RUN: begin
          if (read_side_stopped) begin
            write_state <= STOP;
          end
        end
        STOP: begin
          // a clear cycle behind it leaves both pointers at zero; the flag stands in
          // for comparing pointers that have no reset and are unknown at power-up
          if (write_clear && write_cleared) begin
            write_state <= CLEAR;
          end
        end
        CLEAR: begin
          if (read_state_seen[0]) begin
            write_state <= RESTART;
          end
        end
        default: begin
          if (read_side_stop) begin
            write_state <= STOP;
          end else if (!read_state_seen[1]) begin
            write_state <= RUN;
          end
        end
      endcase
      if (write_clear) begin
        read_copy <= 10'd0;
      end else if (write_running) begin
        read_copy <= to_binary(read_gray_seen);
      end
      space <= write_running && (write_next - read_copy) <= 10'd508;
    end
  end

  // the pointers have no reset, because a reset of one side alone must not move them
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
  logic [1:0]  write_state_last;
  logic        write_side_stop;
  logic        write_side_stopped;
  logic        read_running;
  logic        read_clear;
  logic        read_cleared;
  logic        read;
  logic [9:0]  write_copy;
  logic        read_pending;
  logic        word_loaded;
  logic [31:0] read_data;

  assign write_side_stop = write_state_seen == STOP && write_state_last == STOP;
  assign write_side_stopped = write_state_seen == CLEAR || write_side_stop;
  assign read_running = !read_state[1];
  assign read_clear = read_state == STOP && write_state_seen == CLEAR;
  assign read = read_running && read_binary != write_copy && 2'(read_pending) + 2'(word_loaded) < tx_free;
  assign up_stopped = !read_running;
  assign word_valid = word_loaded;

  always_ff @(posedge up_clk or negedge up_rst_n) begin
    if (!up_rst_n) begin
      read_state <= STOP;
      write_state_last <= RUN;
      write_copy <= 10'd0;
      read_pending <= 1'b0;
      word_loaded <= 1'b0;
      read_cleared <= 1'b0;
    end else begin
      write_state_last <= write_state_seen;
      read_cleared <= read_clear;
      case (read_state)
        RUN: begin
          if (write_side_stopped) begin
            read_state <= STOP;
          end
        end
        STOP: begin
          if (read_clear && read_cleared) begin
            read_state <= CLEAR;
          end
        end
        CLEAR: begin
          if (write_side_stop) begin
            read_state <= STOP;
          end else if (write_state_seen[0]) begin
            read_state <= RESTART;
          end
        end
        default: begin
          if (write_side_stop) begin
            read_state <= STOP;
          end else if (!write_state_seen[1]) begin
            read_state <= RUN;
          end
        end
      endcase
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
