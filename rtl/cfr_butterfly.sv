// Radix-4 butterfly, or two radix-2 butterflies, with rounding shift and saturation
module cfr_butterfly (
  input  logic             clk,
  input  logic             radix2,
  input  logic             inverse,
  input  logic             shift,
  input  logic [3:0][31:0] legs,
  output logic [3:0][31:0] slots
);

  logic signed [15:0] leg_re [4];
  logic signed [15:0] leg_im [4];
  logic signed [15:0] far_re;
  logic signed [15:0] far_im;
  logic signed [15:0] last_re;
  logic signed [15:0] last_im;
  logic signed [15:0] cross_a_re;
  logic signed [15:0] cross_b_re;
  logic signed [15:0] cross_a_im;
  logic signed [15:0] cross_b_im;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      leg_re[q] = legs[q][31:16];
      leg_im[q] = legs[q][15:0];
    end
  end

  // First add level, where radix 2 passes the legs through as even, pair, odd and cross
  logic signed [16:0] even_re;
  logic signed [16:0] even_im;
  logic signed [16:0] odd_re;
  logic signed [16:0] odd_im;
  logic signed [16:0] pair_re;
  logic signed [16:0] pair_im;
  logic signed [16:0] cross_re;
  logic signed [16:0] cross_im;

  always_comb begin
    far_re = radix2 ? 16'sd0 : leg_re[2];
    far_im = radix2 ? 16'sd0 : leg_im[2];
    last_re = radix2 ? 16'sd0 : leg_re[3];
    last_im = radix2 ? 16'sd0 : leg_im[3];
    // Cross term -j(y1 - y3) forward, +j(y1 - y3) inverse
    if (radix2) begin
      cross_a_re = leg_re[3];
      cross_b_re = 16'sd0;
      cross_a_im = leg_im[3];
      cross_b_im = 16'sd0;
    end else if (inverse) begin
      cross_a_re = leg_im[3];
      cross_b_re = leg_im[1];
      cross_a_im = leg_re[1];
      cross_b_im = leg_re[3];
    end else begin
      cross_a_re = leg_im[1];
      cross_b_re = leg_im[3];
      cross_a_im = leg_re[3];
      cross_b_im = leg_re[1];
    end
  end

  always_ff @(posedge clk) begin
    even_re <= 17'(leg_re[0]) + 17'(far_re);
    even_im <= 17'(leg_im[0]) + 17'(far_im);
    odd_re <= 17'(radix2 ? leg_re[2] : leg_re[0]) - 17'(far_re);
    odd_im <= 17'(radix2 ? leg_im[2] : leg_im[0]) - 17'(far_im);
    pair_re <= 17'(leg_re[1]) + 17'(last_re);
    pair_im <= 17'(leg_im[1]) + 17'(last_im);
    cross_re <= 17'(cross_a_re) - 17'(cross_b_re);
    cross_im <= 17'(cross_a_im) - 17'(cross_b_im);
  end

  function automatic logic [15:0] scale(input logic signed [17:0] sum, input logic halve);
    logic signed [17:0] shifted;
    shifted = halve ? (sum >>> 1) : sum;
    if (shifted > 18'sd32767) begin
      scale = 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  // Second add level with the rounding bit
  logic signed [17:0] round_bit;
  logic signed [17:0] sum_re [4];
  logic signed [17:0] sum_im [4];

  always_comb begin
    round_bit = {17'd0, shift};
    sum_re[0] = 18'(even_re) + 18'(pair_re) + round_bit;
    sum_im[0] = 18'(even_im) + 18'(pair_im) + round_bit;
    sum_re[1] = 18'(odd_re) + 18'(cross_re) + round_bit;
    sum_im[1] = 18'(odd_im) + 18'(cross_im) + round_bit;
    sum_re[2] = 18'(even_re) - 18'(pair_re) + round_bit;
    sum_im[2] = 18'(even_im) - 18'(pair_im) + round_bit;
    sum_re[3] = 18'(odd_re) - 18'(cross_re) + round_bit;
    sum_im[3] = 18'(odd_im) - 18'(cross_im) + round_bit;
    for (int q = 0; q < 4; q++) begin
      slots[q] = {scale(sum_re[q], shift), scale(sum_im[q], shift)};
    end
  end

endmodule
