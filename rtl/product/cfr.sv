// Product constants of cfr, the one-lane block (release 1.4)
package cfr_product_pkg;

  // Clipper lanes
  localparam int CLIP_LANES = 1;

  // Largest iteration count that still finishes before the next strobe, frozen with release 1.4
  localparam int ITER_MAX = 81;

  // Function revision, CONFIG[7:4]: 0 in release 1.3, 1 from release 1.4, whose change is made in metal only
  localparam logic [3:0] METAL_REV = 4'd1;

  // Polar store macros: the 512x64 pair
  localparam int POLAR_MACROS = 2;

endpackage
