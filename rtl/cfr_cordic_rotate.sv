// CORDIC rotation, one step a stage
// The vector (x_in, 0) is turned by the signed angle z_in, 65,536 units to a
// turn, through 16 steps of atan(2^-i) that drive z towards zero. The caller
// folds the angle into the right half-plane first, so |z_in| is at most a
// quarter turn, and pre-scales x_in by the inverse CORDIC gain.
module cfr_cordic_rotate (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [14:0] z_in,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out
);

  localparam int STEPS = 16;
  localparam int LAST = STEPS - 1;

  // a_i = floor(atan(2^-i) * 65536 / (2 pi) + 0.5), i = 0 .. 15
  localparam logic signed [17:0] ANGLE [STEPS] = '{
    18'sd8192, 18'sd4836, 18'sd2555, 18'sd1297, 18'sd651, 18'sd326, 18'sd163, 18'sd81,
    18'sd41, 18'sd20, 18'sd10, 18'sd5, 18'sd3, 18'sd1, 18'sd1, 18'sd0
  };

  // z is added in 18 bits, but after step i it never leaves these signed
  // widths, as a run over all 65,536 folded angles shows.
  localparam int Z_WIDTH [LAST] = '{14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1};

  // Steps 0 .. 14 keep x, y and z
  for (genvar i = 0; i < LAST; i++) begin : step
    localparam int ZW = Z_WIDTH[i];

    logic signed [19:0]   x;
    logic signed [19:0]   y;
    logic signed [17:0]   z;
    logic                 down;
    logic                 up;
    logic signed [19:0]   x_shift;
    logic signed [19:0]   y_shift;
    logic signed [19:0]   x_q;
    logic signed [19:0]   y_q;
    logic signed [ZW-1:0] z_q;

    if (i == 0) begin : first
      assign x = x_in;
      assign y = '0;
      assign z = 18'(z_in);
    end else begin : chain
      assign x = step[i-1].x_q;
      assign y = step[i-1].y_q;
      assign z = 18'(step[i-1].z_q);
    end

    // Turn down while z < 0, else up
    assign down = z < 0;
    assign up = ~down;
    assign x_shift = x >>> i;
    assign y_shift = y >>> i;

    // Add or subtract through one adder each: invert and carry in
    always_ff @(posedge clk) begin
      x_q <= x + (y_shift ^ {20{up}}) + 20'(up);
      y_q <= y + (x_shift ^ {20{down}}) + 20'(down);
      z_q <= ZW'(z + (down ? ANGLE[i] : -ANGLE[i]));
    end
  end

  // Step 15 needs no z
  logic               last_down;
  logic               last_up;
  logic signed [19:0] last_x_shift;
  logic signed [19:0] last_y_shift;

  assign last_down = step[LAST-1].z_q < 0;
  assign last_up = ~last_down;
  assign last_x_shift = step[LAST-1].x_q >>> LAST;
  assign last_y_shift = step[LAST-1].y_q >>> LAST;

  always_ff @(posedge clk) begin
    x_out <= step[LAST-1].x_q + (last_y_shift ^ {20{last_up}}) + 20'(last_up);
    y_out <= step[LAST-1].y_q + (last_x_shift ^ {20{last_down}}) + 20'(last_down);
  end

endmodule
