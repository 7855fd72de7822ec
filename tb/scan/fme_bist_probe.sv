// A March C- session gives each 256-word macro one access every core cycle
// for 2,560 cycles, which no functional traffic does, and each reorder-buffer
// half runs of 64 to 192. Every macro reports its runs of back-to-back
// accesses of at least MIN_RUN cycles, so that the session windows can be
// read off a run without naming any net inside the netlist.
module fme_bist_probe #(
  parameter real PERIOD_NS = 0.64,
  parameter int  MIN_RUN = 2048
) (
  input logic clk,
  input logic access
);

  string  path;
  realtime first_ns;
  realtime last_ns;
  int     run = 0;

  initial path = $sformatf("%m");

  function automatic void close_run();
    if (run >= MIN_RUN) begin
      $display("BIST ACCESS %s from %0d to %0d ps, %0d accesses", path.substr(0, path.len() - 9),
               longint'(first_ns * 1000.0), longint'((last_ns + PERIOD_NS) * 1000.0), run);
    end
    run = 0;
  endfunction

  // the macro clocks are gated, so a gap shows as a late edge
  always @(posedge clk) begin
    if (access === 1'b1) begin
      if (run > 0 && $realtime - last_ns > 1.5 * PERIOD_NS) begin
        close_run();
      end
      if (run == 0) begin
        first_ns = $realtime;
      end
      last_ns = $realtime;
      run++;
    end
  end

  final close_run();

endmodule

bind fakeram_256x128 fme_bist_probe u_probe (.clk(clk), .access(ce_in));
bind fakeram_256x64 fme_bist_probe u_probe (.clk(clk), .access(ce_in));
bind fakeregfile_64x64 fme_bist_probe #(.MIN_RUN(64)) u_probe (.clk(rclk), .access(ren_in | wen_in));
