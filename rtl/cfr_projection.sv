// Write-back select of the load pass and the forward transform's last stage
module cfr_projection (
  input  logic             clk,
  input  logic             project,
  input  logic             keep_reserved,
  input  logic             tone_leg0,
  input  logic             tone_leg3,
  input  logic [1:0]       class_value,
  input  logic [31:0]      tone_data,
  input  logic [3:0][31:0] slots,
  output logic [3:0][31:0] projected
);

  logic        is_data;
  logic        is_reserved;
  logic [31:0] point;
  logic        take_point0;
  logic        take_point3;
  logic [3:0]  keep;

  assign is_data = (class_value == cfr_pkg::CLASS_DATA);
  assign is_reserved = (class_value == cfr_pkg::CLASS_RESERVED) && keep_reserved;

  always_ff @(posedge clk) begin
    point <= tone_data;
    take_point0 <= tone_leg0 && is_data;
    take_point3 <= tone_leg3 && is_data;
    keep[0] <= !project || (tone_leg0 && is_reserved);
    keep[1] <= !project;
    keep[2] <= !project;
    keep[3] <= !project || (tone_leg3 && is_reserved);
  end

  // Tone bins never fall on legs 1 and 2
  always_comb begin
    projected[0] = take_point0 ? point : (keep[0] ? slots[0] : 32'd0);
    projected[1] = keep[1] ? slots[1] : 32'd0;
    projected[2] = keep[2] ? slots[2] : 32'd0;
    projected[3] = take_point3 ? point : (keep[3] ? slots[3] : 32'd0);
  end

endmodule
