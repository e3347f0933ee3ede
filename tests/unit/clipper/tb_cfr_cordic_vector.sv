// CORDIC vectoring unit testbench: every step's turn against a reference, with odd inputs
`timescale 1ns / 1ps

module tb_cordic_vector;

  localparam int STEPS = 16;
  localparam int LATENCY = STEPS;
  localparam int SAMPLES = 60000;
  localparam int RANGE [3] = '{64, 4096, 65536};

  localparam int ANGLE [STEPS] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
  };

  logic clk = 1'b0;
  logic signed [19:0] x_in = '0;
  logic signed [19:0] y_in = '0;
  logic [15:0] z_in = '0;
  logic signed [19:0] x_out;
  logic [15:0] z_out;

  always #5 clk = ~clk;

  cfr_cordic_vector dut (
    .clk(clk),
    .x_in(x_in),
    .y_in(y_in),
    .z_in(z_in),
    .x_out(x_out),
    .z_out(z_out)
  );

  int errors = 0;
  int checked = 0;
  // Inputs whose y reaches a step as -1, the one value at which y < 0 and y < -1 part
  int minus_one [STEPS];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
    if (errors >= 20) $fatal(1, "too many failed checks");
  endfunction

  // Reference in full precision; the lane's own inputs are four times I and Q, so y is never odd
  // there, and odd inputs are the only way to meet y = -1 at a step.
  function automatic void reference(input int x_start, input int y_start, input int z_start,
                                    output int x_end, output int z_end, output bit hit [STEPS]);
    int x = x_start;
    int y = y_start;
    int z = z_start;
    int x_old;
    for (int i = 0; i < STEPS; i++) begin
      hit[i] = (y == -1);
      x_old = x;
      if (y < 0) begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - ANGLE[i];
      end else begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + ANGLE[i];
      end
    end
    x_end = x;
    z_end = z & 16'hFFFF;
  endfunction

  // Expected outputs by issue cycle
  int expected_x [$];
  int expected_z [$];
  int issued [$];
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (issued.size() > 0 && issued[0] + LATENCY == cycle) begin
      if (x_out !== 20'(expected_x[0]) || z_out !== 16'(expected_z[0]))
        fail($sformatf("input of cycle %0d: x %0d z %0d, expected x %0d z %0d",
                       issued[0], x_out, z_out, expected_x[0], expected_z[0]));
      checked++;
      void'(issued.pop_front());
      void'(expected_x.pop_front());
      void'(expected_z.pop_front());
    end
  end

  task automatic send(int x, int y, int z);
    int x_end;
    int z_end;
    bit hit [STEPS];
    reference(x, y, z, x_end, z_end, hit);
    for (int i = 0; i < STEPS; i++) if (hit[i]) minus_one[i]++;
    @(negedge clk);
    x_in = 20'(x);
    y_in = 20'(y);
    z_in = 16'(z);
    issued.push_back(cycle);
    expected_x.push_back(x_end);
    expected_z.push_back(z_end);
  endtask

  initial begin
    int range;
    for (int i = 0; i < STEPS; i++) minus_one[i] = 0;

    // Edges: y = -1 and its neighbours straight into step 0
    for (int y = -2; y <= 1; y++) send(5, y, 0);

    // Random folded inputs (x >= 0, z a half turn or none) at three magnitudes, odd and even alike
    for (int n = 0; n < SAMPLES; n++) begin
      range = RANGE[n % 3];
      send($urandom_range(0, range), int'($urandom_range(0, 2 * range)) - range, $urandom_range(0, 1) * 'h8000);
    end
    repeat (LATENCY + 2) @(negedge clk);

    $display("%0d outputs checked", checked);
    for (int i = 0; i < STEPS; i++) begin
      $display("step %0d: y = -1 in %0d inputs", i, minus_one[i]);
      if (minus_one[i] == 0) fail($sformatf("no input reached step %0d with y = -1", i));
    end
    if (checked != SAMPLES + 4 || issued.size() != 0) fail($sformatf("%0d outputs checked of %0d", checked, SAMPLES + 4));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
