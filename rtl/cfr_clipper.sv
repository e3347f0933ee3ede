// Clipper: LANES lanes of CORDIC side by side
module cfr_clipper #(
  parameter int LANES = cfr_pkg::CLIP_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            peak,
  input  logic [15:0]            floor,
  input  logic                   polar,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][31:0] in_data,
  input  logic [LANES-1:0][10:0] in_tag,
  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0][31:0] out_data,
  output logic [LANES-1:0][10:0] out_tag,
  output logic [LANES-1:0]       out_write
);

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    cfr_clip_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .peak(peak),
      .floor(floor),
      .polar(polar),
      .in_valid(in_valid[lane]),
      .in_data(in_data[lane]),
      .in_tag(in_tag[lane]),
      .out_valid(out_valid[lane]),
      .out_data(out_data[lane]),
      .out_tag(out_tag[lane]),
      .out_write(out_write[lane])
    );
  end

endmodule
