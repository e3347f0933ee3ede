// Stand-in for a 512x64 polar store half, on products whose polar store is one 1024x64 macro
module cfr_polar_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  assign rdata = '0;

endmodule
