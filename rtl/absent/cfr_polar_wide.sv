// Stand-in for the 1024x64 polar store, on products whose polar store is the 512x64 pair
module cfr_polar_wide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  assign rdata = '0;

endmodule
