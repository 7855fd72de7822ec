// the bitmap macro with its collar, as a box whose outputs are free
module fme_sram_256x128
  import fme_pkg::*;
#(
  parameter int GROUP = BIST_GROUP_CACHE,
  parameter int MACRO_ID = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  ce,
  input  logic                  we,
  input  logic [7:0]            addr,
  input  logic [127:0]          wdata,
  output logic [127:0]          rdata,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);
endmodule
