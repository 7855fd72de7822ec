// Every run of back-to-back accesses to a macro is reported with its first
// and last edge, so that the zeroing groups can be read off a run without
// naming any net inside the netlist.
module fme_zeroing_probe #(
  parameter real PERIOD_NS = 0.64
) (
  input logic clk,
  input logic access
);

  string   path;
  realtime first_ns;
  realtime last_ns;
  int      run = 0;

  // the macro's own scope, without the probe's name
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
  end

  function automatic void close_run();
    if (run > 0) begin
      $display("ZEROING ACCESS %s from %0d to %0d ps, %0d accesses", path,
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

bind fakeram_256x128 fme_zeroing_probe u_zero_probe (.clk(clk), .access(ce_in));
bind fakeram_256x64 fme_zeroing_probe u_zero_probe (.clk(clk), .access(ce_in));
bind fakeregfile_64x64 fme_zeroing_probe u_zero_read (.clk(rclk), .access(ren_in));
bind fakeregfile_64x64 fme_zeroing_probe u_zero_write (.clk(wclk), .access(wen_in));
