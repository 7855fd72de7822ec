module fme_reset_sync
  import fme_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      release_n <= meta_n;
    end
  end

  // scan capture needs the reset straight from its pin
  assign rst_out_n = test_mode ? rst_in_n : release_n;

endmodule
