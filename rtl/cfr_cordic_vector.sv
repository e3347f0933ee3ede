// CORDIC vectoring, one step a stage
// Each stage turns (x, y) towards the positive x axis by atan(2^-i) and adds
// the turn to z, so after 16 stages x holds the magnitude times the CORDIC gain
// and z the angle, 65,536 units to a turn. The caller folds the left half-plane
// over, so x stays positive and y shrinks by about half a stage.
module cfr_cordic_vector (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic        [15:0] z_in,
  output logic signed [19:0] x_out,
  output logic        [15:0] z_out
);

  localparam int STEPS = 16;
  localparam int LAST = STEPS - 1;

  // a_i = floor(atan(2^-i) * 65536 / (2 pi) + 0.5), i = 0 .. 15
  localparam logic [15:0] ANGLE [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // The arithmetic is 20 bits wide, but the registers keep only the bits that
  // can change. An exhaustive run over every folded {I, Q} input bounds x to
  // 0 .. 305,250 and y after step i to these signed widths.
  localparam int X_WIDTH = 19;
  localparam int Y_WIDTH [LAST] = '{18, 18, 17, 16, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6};

  // z after step 0 is a multiple of 2^13
  localparam int Z_ZEROS [LAST] = '{13, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

  // Steps 0 .. 14 keep x, y and z
  for (genvar i = 0; i < LAST; i++) begin : step
    localparam int YW = Y_WIDTH[i];
    localparam int ZW = 16 - Z_ZEROS[i];

    logic signed [19:0]   x;
    logic signed [19:0]   y;
    logic        [15:0]   z;
    logic                 up;
    logic                 down;
    logic signed [19:0]   x_shift;
    logic signed [19:0]   y_shift;
    logic [X_WIDTH-1:0]   x_q;
    logic signed [YW-1:0] y_q;
    logic        [15:0]   z_next;
    logic        [ZW-1:0] z_q;

    if (i == 0) begin : first
      assign x = x_in;
      assign y = y_in;
      assign z = z_in;
    end else begin : chain
      assign x = {1'b0, step[i-1].x_q};
      assign y = 20'(step[i-1].y_q);
      assign z = 16'(step[i-1].z_q) << Z_ZEROS[i-1];
    end

    // Turn up while y < 0, else down
    assign up = y < 0;
    assign down = ~up;
    assign x_shift = x >>> i;
    assign y_shift = y >>> i;
    assign z_next = z + (up ? -ANGLE[i] : ANGLE[i]);

    // Add or subtract through one adder each: invert and carry in
    always_ff @(posedge clk) begin
      x_q <= X_WIDTH'(x + (y_shift ^ {20{up}}) + 20'(up));
      y_q <= YW'(y + (x_shift ^ {20{down}}) + 20'(down));
      z_q <= ZW'(z_next >> Z_ZEROS[i]);
    end
  end

  // Step 15 needs no y
  logic                 last_up;
  logic signed [19:0]   last_x;
  logic signed [19:0]   last_y_shift;
  logic [X_WIDTH-1:0]   x_out_q;

  assign last_up = step[LAST-1].y_q < 0;
  assign last_x = {1'b0, step[LAST-1].x_q};
  assign last_y_shift = 20'(step[LAST-1].y_q) >>> LAST;

  always_ff @(posedge clk) begin
    x_out_q <= X_WIDTH'(last_x + (last_y_shift ^ {20{last_up}}) + 20'(last_up));
    z_out <= step[LAST-1].z_q + (last_up ? -ANGLE[LAST] : ANGLE[LAST]);
  end

  assign x_out = {1'b0, x_out_q};

endmodule
