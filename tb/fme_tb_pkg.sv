package fme_tb_pkg;

  import fme_ref_pkg::*;

  // slices of the design as built
  localparam int SLICES = fme_pkg::BUILD_SLICES;

  fme_ref model = new(SLICES);

  // core clock cycles since time zero
  longint cycle = 0;

  // the bench's view of CONTROL.track_enable and of a held log tail
  bit tracking = 1'b0;
  bit held = 1'b0;

endpackage
