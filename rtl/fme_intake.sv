module fme_intake
  import fme_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               evt_valid,
  output logic               evt_ready,
  input  logic [ENTRY_W-1:0] evt_data,

  input  logic               accept_en,
  input  logic               track_enable,
  input  logic               stop_mark,
  input  logic [SLICES-1:0]  slice_afull,

  output logic [SLICES-1:0]  bcast_valid,
  output logic [ENTRY_W-1:0] bcast_data,
  output logic               bcast_stop,
  output logic               event_inc
);

  localparam int SLICE_W = (SLICES > 2) ? 2 : 1;

  // pin registers
  // pin_valid has no reset so that nothing sits between the pin and the flop. It counts only
  // together with pin_ready, which is reset.
  logic               pin_valid;
  logic               pin_ready;
  logic [ENTRY_W-1:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= evt_valid;
    pin_data <= evt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= evt_ready;
    end
  end

  // decode
  logic               accepted;
  logic               recorded;
  logic [SLICE_W-1:0] slice;
  logic               stop_delay;

  assign accepted = pin_valid & pin_ready;
  assign recorded = accepted & track_enable;
  assign slice = pin_data[INDEX_LO +: SLICE_W];

  // the marker goes one cycle late to ride with the events accepted in the stop_mark cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_delay <= 1'b0;
    end else begin
      stop_delay <= stop_mark;
    end
  end

  // repeater stage
  logic [SLICES-1:0]  repeater_valid;
  logic [ENTRY_W-1:0] repeater_data;
  logic               repeater_stop;
  logic [SLICES-1:0]  repeater_afull;

  always_ff @(posedge clk) begin
    repeater_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeater_valid <= '0;
      repeater_stop <= 1'b0;
      repeater_afull <= '0;
      event_inc <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        repeater_valid[s] <= recorded & (slice == SLICE_W'(s));
      end
      repeater_stop <= stop_delay;
      repeater_afull <= slice_afull;
      event_inc <= recorded;
    end
  end

  assign bcast_valid = repeater_valid;
  assign bcast_data = repeater_data;
  assign bcast_stop = repeater_stop;

  // ready
  // afull reaches this register one cycle after it rises and the pins one cycle later. Events
  // accepted from the cycle before the rise to the cycle after it still reach the slice, three in all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= accept_en & ~|repeater_afull;
    end
  end

  // checks
  one_slice: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bcast_valid));

endmodule
