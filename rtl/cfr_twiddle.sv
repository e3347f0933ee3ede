// Twiddle of one multiplier from a quarter-wave table entry
module cfr_twiddle (
  input  logic        clk,
  input  logic [31:0] entry,
  input  logic [1:0]  quadrant,
  input  logic        inverse,
  input  logic        unity,
  output logic [31:0] twiddle,
  output logic        twiddle_unity
);

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] base_re;
  logic signed [15:0] base_im;
  logic               negate_re;
  logic               negate_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  assign cosine = entry[31:16];
  assign sine = entry[15:0];

  // Quadrant map
  always_comb begin
    base_re = quadrant[0] ? sine : cosine;
    base_im = quadrant[0] ? cosine : sine;
    negate_re = quadrant[1] ^ quadrant[0];
    negate_im = inverse ? quadrant[1] : ~quadrant[1];
    twiddle_re = negate_re ? -base_re : base_re;
    twiddle_im = negate_im ? -base_im : base_im;
  end

  // Unity goes out as 0.5, and the multiplier shifts one bit less for it
  always_ff @(posedge clk) begin
    twiddle <= unity ? {16'h4000, 16'h0000} : {twiddle_re, twiddle_im};
    twiddle_unity <= unity;
  end

endmodule
