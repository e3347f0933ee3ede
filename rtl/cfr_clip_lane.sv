// One clipper lane: one sample a cycle at a fixed latency, no stall
// A sample is folded into the right half-plane and vectored to magnitude and
// angle. In the polar pass the lane ends there and gives {m, theta}. In the
// clip pass the magnitude is clamped to [floor, peak], and a clipped sample is
// rotated back from the clamped magnitude at its own angle.
module cfr_clip_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] peak,
  input  logic [15:0] floor,
  input  logic        polar,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [10:0] in_tag,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [10:0] out_tag,
  output logic        out_write
);

  // Register ranks after the input edge
  localparam int RANK_POLAR = 18;
  localparam int RANK_CLIP = 37;

  // 1 / K = 39,797 / 65,536 for the CORDIC gain K
  localparam logic signed [16:0] INVERSE_GAIN = 17'sd39797;

  logic gclk;
  logic lane_active;
  logic [RANK_CLIP:1] valid_q;
  logic [10:0] tag_q [1:RANK_CLIP];
  logic [RANK_CLIP:RANK_POLAR+1] clipped_q;

  // Clock gate
  assign lane_active = in_valid | (|valid_q);

  cfr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_active | test_mode),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Valid and tag pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[1] <= in_valid;
      for (int rank = 2; rank <= RANK_POLAR; rank++) begin
        valid_q[rank] <= valid_q[rank-1];
      end
      // Only the clip pass runs past the magnitude
      valid_q[RANK_POLAR+1] <= valid_q[RANK_POLAR] & ~polar;
      for (int rank = RANK_POLAR + 2; rank <= RANK_CLIP; rank++) begin
        valid_q[rank] <= valid_q[rank-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    tag_q[1] <= in_tag;
    for (int rank = 2; rank <= RANK_CLIP; rank++) begin
      tag_q[rank] <= tag_q[rank-1];
    end
  end

  // Fold: x = 4I, y = 4Q, z = 0, or all turned by half a turn when I < 0
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic               left;
  logic        [17:0] fold_x_q;
  logic signed [18:0] fold_y_q;
  logic               fold_left_q;

  assign in_i = in_data[31:16];
  assign in_q = in_data[15:0];
  assign left = in_i[15];

  always_ff @(posedge gclk) begin
    fold_x_q <= 18'(left ? -(19'(in_i) <<< 2) : 19'(in_i) <<< 2);
    fold_y_q <= left ? -(19'(in_q) <<< 2) : 19'(in_q) <<< 2;
    fold_left_q <= left;
  end

  // Vectoring
  logic signed [19:0] vector_x;
  logic        [15:0] theta;

  cfr_cordic_vector u_vector (
    .clk(gclk),
    .x_in({2'b00, fold_x_q}),
    .y_in(20'(fold_y_q)),
    .z_in({fold_left_q, 15'd0}),
    .x_out(vector_x),
    .z_out(theta)
  );

  // Magnitude: m = (x * 39797 + 2^17) >> 18
  logic signed [36:0] magnitude_sum;
  logic        [15:0] magnitude_q;
  logic        [15:0] theta_q;

  assign magnitude_sum = vector_x * INVERSE_GAIN + 37'sd131072;

  always_ff @(posedge gclk) begin
    magnitude_q <= 16'(magnitude_sum >>> 18);
    theta_q <= theta;
  end

  // Clamp to [floor, peak]. Folding theta into the right half-plane flips
  // only bit 15, so the signed angle is theta[14:0].
  logic               above;
  logic               below;
  logic               turned;
  logic signed [16:0] target_q;
  logic               turned_q;
  logic        [14:0] angle_q;

  assign above = magnitude_q > peak;
  assign below = magnitude_q < floor;
  assign turned = theta_q[15] ^ theta_q[14];

  // A turned target is kept as ~t = -t - 1, which saves a negation here
  always_ff @(posedge gclk) begin
    target_q <= 17'(above ? peak : floor) ^ {17{turned}};
    turned_q <= turned;
    angle_q <= theta_q[14:0];
    clipped_q[RANK_POLAR+1] <= above | below;
    for (int rank = RANK_POLAR + 2; rank <= RANK_CLIP; rank++) begin
      clipped_q[rank] <= clipped_q[rank-1];
    end
  end

  // Rotation start: x = +-((t * 39797 + 2^13) >> 14). For a turned target,
  // adding 39,797 back and rounding with 2^13 - 1 gives exactly -x.
  logic signed [34:0] scale_round;
  logic signed [34:0] scale_sum;
  logic signed [19:0] rotate_x_q;
  logic signed [14:0] rotate_z_q;

  assign scale_round = turned_q ? 35'sd47988 : 35'sd8192;
  assign scale_sum = target_q * INVERSE_GAIN + scale_round;

  always_ff @(posedge gclk) begin
    rotate_x_q <= 20'(scale_sum >>> 14);
    rotate_z_q <= angle_q;
  end

  // Rotation
  logic signed [19:0] rotated_x;
  logic signed [19:0] rotated_y;

  cfr_cordic_rotate u_rotate (
    .clk(gclk),
    .x_in(rotate_x_q),
    .z_in(rotate_z_q),
    .x_out(rotated_x),
    .y_out(rotated_y)
  );

  // New sample: sat16((x + 2) >> 2)
  logic signed [17:0] result_i;
  logic signed [17:0] result_q;
  logic signed [15:0] sample_i_q;
  logic signed [15:0] sample_q_q;

  assign result_i = 18'((rotated_x + 20'sd2) >>> 2);
  assign result_q = 18'((rotated_y + 20'sd2) >>> 2);

  always_ff @(posedge gclk) begin
    sample_i_q <= saturate(result_i);
    sample_q_q <= saturate(result_q);
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Outputs: polar results leave after the magnitude, clip results at the end
  assign out_valid = polar ? valid_q[RANK_POLAR] : valid_q[RANK_CLIP];
  assign out_write = polar ? valid_q[RANK_POLAR] : valid_q[RANK_CLIP] & clipped_q[RANK_CLIP];
  assign out_data = polar ? {magnitude_q, theta_q} : {sample_i_q, sample_q_q};
  assign out_tag = polar ? tag_q[RANK_POLAR] : tag_q[RANK_CLIP];

endmodule
