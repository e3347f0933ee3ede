// Product constants of cfr1k, the one-lane block with a single polar macro (release 3.0)
package cfr_product_pkg;

  // Clipper lanes
  localparam int CLIP_LANES = 1;

  // Largest iteration count that still finishes before the next strobe, restated for the single
  // macro's polar pass (design plan, single polar macro derivative)
  localparam int ITER_MAX = 81;

  // Function revision, CONFIG[7:4]: the release 1.4 function, as software sees the same block
  localparam logic [3:0] METAL_REV = 4'd1;

  // Polar store macros: one 1024x64
  localparam int POLAR_MACROS = 1;

endpackage
