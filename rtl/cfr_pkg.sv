// Shared sizes, register map and table codes
package cfr_pkg;

  // Product constants, from the product's own package file (rtl/product/LEVEL.sv)
  localparam int CLIP_LANES = cfr_product_pkg::CLIP_LANES;
  localparam int POLAR_MACROS = cfr_product_pkg::POLAR_MACROS;

  // Transform
  localparam int N_POINTS = 2048;
  localparam int N_TONES = 256;
  localparam int PREFIX_LEN = 112;
  localparam int STREAM_LEN = N_POINTS + PREFIX_LEN;
  localparam int SAMPLE_SPACING = 320;

  // Largest iteration count that still finishes before the next strobe
  localparam int ITER_MAX = cfr_product_pkg::ITER_MAX;
  localparam int ITER_RESET = 64;

  // Register word addresses, reg_addr[7:2]
  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CTRL        = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_ITERATIONS  = 6'h03;
  localparam logic [5:0] ADDR_ITER_MAX    = 6'h04;
  localparam logic [5:0] ADDR_ITER_COUNT  = 6'h05;
  localparam logic [5:0] ADDR_ITER_CYCLES = 6'h06;
  localparam logic [5:0] ADDR_CLIP_PEAK   = 6'h07;
  localparam logic [5:0] ADDR_CLIP_FLOOR  = 6'h08;
  localparam logic [5:0] ADDR_PHASE_LIMIT = 6'h09;
  localparam logic [5:0] ADDR_PHASE_STEPS = 6'h0A;
  localparam logic [5:0] ADDR_TABLE_ADDR  = 6'h0B;
  localparam logic [5:0] ADDR_TABLE_DATA  = 6'h0C;
  localparam logic [5:0] ADDR_CONFIG      = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4346_5231;

  // Function revision, CONFIG[7:4]
  localparam logic [3:0] METAL_REV = cfr_product_pkg::METAL_REV;

  // Tone classes
  localparam logic [1:0] CLASS_UNUSED   = 2'd0;
  localparam logic [1:0] CLASS_DATA     = 2'd1;
  localparam logic [1:0] CLASS_RESERVED = 2'd2;

  // Table address ranges
  localparam int TABLE_TWIDDLE_END = 512;
  localparam int TABLE_CLASS_END = 768;

endpackage
