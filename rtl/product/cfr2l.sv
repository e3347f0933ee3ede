// Product constants of cfr2l, the two-lane derivative (release 2.0)
package cfr_product_pkg;

  // Clipper lanes
  localparam int CLIP_LANES = 2;

  // Largest iteration count that still finishes before the next strobe, from the two-lane
  // start-to-start period of an iteration (design plan, two-lane derivative)
  localparam int ITER_MAX = 93;

  // Function revision, CONFIG[7:4]: 2.0 starts from the release 1.4 function that software sees
  localparam logic [3:0] METAL_REV = 4'd1;

  // Polar store macros: the 512x64 pair
  localparam int POLAR_MACROS = 2;

endpackage
