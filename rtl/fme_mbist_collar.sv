module fme_mbist_collar
  import fme_pkg::*;
#(
  parameter int SESSION = BIST_SESSION_CACHE_LOW,
  parameter int DATA_W = 128,
  parameter int ADDR_W = 8,
  parameter bit SPLIT = 1'b0,
  localparam int PINS_W = SPLIT ? 2 + 2 * ADDR_W + DATA_W : 2 + ADDR_W + DATA_W
) (
  input  logic                  clk,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  input  logic [PINS_W-1:0]     func_pins,
  output logic [PINS_W-1:0]     macro_pins,
  input  logic [DATA_W-1:0]     rdata,
  output logic                  bist_fail
);

  localparam logic [BIST_SESSIONS-1:0] SESSION_SELECT = BIST_SESSIONS'(1) << SESSION;

  // bus fields
  logic       bus_active;
  logic       bus_ce;
  logic       bus_we;
  logic [7:0] bus_addr;
  logic       bus_data;
  logic       bus_check;
  logic       bus_expect;
  logic       bus_in_range;

  assign bus_active = |(bist_bus[BIST_BUS_W-1 -: BIST_SESSIONS] & SESSION_SELECT);
  assign bus_ce = bist_bus[12];
  assign bus_we = bist_bus[11];
  assign bus_addr = bist_bus[10:3];
  assign bus_data = bist_bus[2];
  assign bus_check = bist_bus[1];
  assign bus_expect = bist_bus[0];

  // a smaller macro takes only the bottom of the address range
  if (ADDR_W < 8) begin : g_range
    assign bus_in_range = ~|bus_addr[7:ADDR_W];
  end else begin : g_full_range
    assign bus_in_range = 1'b1;
  end

  // bus registered again at the macro
  logic [1:0]        bist_select;
  logic [ADDR_W-1:0] bist_addr;
  logic              bist_data;
  logic              bist_check;
  logic              bist_expect;
  logic [PINS_W-1:0] bist_pins;

  always_ff @(posedge clk) begin
    bist_select <= {2{bus_active}};
    bist_addr <= bus_addr[ADDR_W-1:0];
    bist_data <= bus_data;
    bist_check <= bus_check & bus_ce & ~bus_we & bus_in_range;
    bist_expect <= bus_expect;
  end

  // enables of a shared or a split port, registered so that only the multiplexer follows
  if (SPLIT) begin : g_split_pins
    logic bist_read;
    logic bist_write;

    always_ff @(posedge clk) begin
      bist_read <= bus_ce & ~bus_we & bus_in_range;
      bist_write <= bus_ce & bus_we & bus_in_range;
    end

    assign bist_pins = {bist_read, bist_write, bist_addr, bist_addr, {DATA_W{bist_data}}};
  end else begin : g_shared_pins
    logic bist_ce;
    logic bist_we;

    always_ff @(posedge clk) begin
      bist_ce <= bus_ce & bus_in_range;
      bist_we <= bus_we;
    end

    assign bist_pins = {bist_ce, bist_we, bist_addr, {DATA_W{bist_data}}};
  end

  // input multiplexer
  // the enables lead both pin orders and take their own copy of the select, because they also feed the clock gate
  assign macro_pins[PINS_W-1 -: 2] = bist_select[0] ? bist_pins[PINS_W-1 -: 2] : func_pins[PINS_W-1 -: 2];
  assign macro_pins[PINS_W-3:0] = bist_select[1] ? bist_pins[PINS_W-3:0] : func_pins[PINS_W-3:0];

  // compare read data one cycle after the read
  logic compare_armed;
  logic compare_expect;

  always_ff @(posedge clk) begin
    compare_armed <= bist_select[0] & bist_check;
    compare_expect <= bist_expect;
    bist_fail <= compare_armed & (rdata != {DATA_W{compare_expect}});
  end

endmodule
