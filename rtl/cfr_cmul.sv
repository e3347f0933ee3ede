// Complex 16x16 multiply, products in the first stage, sums, rounding and saturation in the second
module cfr_cmul (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [31:0] twiddle,
  input  logic        unity,
  output logic [31:0] product
);

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] wr;
  logic signed [15:0] wi;
  logic signed [31:0] a_wr;
  logic signed [31:0] b_wi;
  logic signed [31:0] a_wi;
  logic signed [31:0] b_wr;
  logic               unity_q;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign a = sample[31:16];
  assign b = sample[15:0];
  assign wr = twiddle[31:16];
  assign wi = twiddle[15:0];

  // Partial products
  always_ff @(posedge clk) begin
    a_wr <= a * wr;
    b_wi <= b * wi;
    a_wi <= a * wi;
    b_wr <= b * wr;
    unity_q <= unity;
  end

  function automatic logic [15:0] round_sat(input logic signed [32:0] value, input logic exact);
    logic signed [32:0] rounded;
    rounded = (value + 33'sd16384) >>> 15;
    if (exact) begin
      round_sat = value[29:14];
    end else if (rounded > 33'sd32767) begin
      round_sat = 16'h7fff;
    end else if (rounded < -33'sd32768) begin
      round_sat = 16'h8000;
    end else begin
      round_sat = rounded[15:0];
    end
  endfunction

  // Sums, rounding and saturation
  always_comb begin
    sum_re = 33'(a_wr) - 33'(b_wi);
    sum_im = 33'(a_wi) + 33'(b_wr);
  end

  always_ff @(posedge clk) begin
    product <= {round_sat(sum_re, unity_q), round_sat(sum_im, unity_q)};
  end

endmodule
