module ete_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic reset_n;
  logic meta;
  logic release_n;

  assign reset_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  assign rst_n_out = release_n | scan_mode;

endmodule
