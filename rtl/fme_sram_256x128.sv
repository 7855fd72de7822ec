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

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  if (MACRO_ID < 8 ? GROUP != BIST_GROUP_BITMAP : MACRO_ID > 15 || GROUP != BIST_GROUP_CACHE) begin : g_bad_id
    $error("bitmap macros are ids 0 to 7 and cache macros 8 to 15");
  end

  fme_mbist_collar #(
    .SESSION (bist_session(MACRO_ID)),
    .DATA_W  (128),
    .ADDR_W  (8),
    .SPLIT   (1'b0)
  ) u_collar (
    .clk        (clk),
    .bist_bus   (bist_bus),
    .func_pins  ({ce, we, addr, wdata}),
    .macro_pins ({macro_ce, macro_we, macro_addr, macro_wdata}),
    .rdata      (rdata),
    .bist_fail  (bist_fail)
  );

  fme_clock_gate u_gate (
    .clk     (clk),
    .enable  (macro_ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
