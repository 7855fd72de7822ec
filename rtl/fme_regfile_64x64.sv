module fme_regfile_64x64
  import fme_pkg::*;
#(
  parameter int GROUP = BIST_GROUP_LOG,
  parameter int MACRO_ID = 20
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  ren,
  input  logic [5:0]            raddr,
  output logic [63:0]           rdata,
  input  logic                  wen,
  input  logic [5:0]            waddr,
  input  logic [63:0]           wdata,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  logic        macro_clk;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  if (MACRO_ID < 20 || GROUP != BIST_GROUP_LOG) begin : g_bad_id
    $error("reorder buffer halves are ids 20 and 21 in the log session");
  end

  fme_mbist_collar #(
    .SESSION (bist_session(MACRO_ID)),
    .DATA_W  (64),
    .ADDR_W  (6),
    .SPLIT   (1'b1)
  ) u_collar (
    .clk        (clk),
    .bist_bus   (bist_bus),
    .func_pins  ({ren, wen, raddr, waddr, wdata}),
    .macro_pins ({macro_ren, macro_wen, macro_raddr, macro_waddr, macro_wdata}),
    .rdata      (rdata),
    .bist_fail  (bist_fail)
  );

  // one gate serves both ports, so reads and writes share one clock branch
  fme_clock_gate u_gate (
    .clk     (clk),
    .enable  (macro_ren | macro_wen),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (macro_clk),
    .wclk      (macro_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
