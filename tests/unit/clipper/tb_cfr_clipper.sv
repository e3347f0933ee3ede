// Clipper unit testbench: model vectors through every lane in both modes
`timescale 1ns / 1ps

module tb;

  parameter int LANES = cfr_pkg::CLIP_LANES;
  parameter string VECTORS = "tests/cases/unit_clipper/vectors.hex";

  localparam int MAX_VECTORS = 8192;
  localparam int CLIP_LATENCY = 37;
  localparam int POLAR_LATENCY = 18;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] peak = '0;
  logic [15:0] floor = '0;
  logic polar = 1'b0;
  logic [LANES-1:0] in_valid = '0;
  logic [LANES-1:0][31:0] in_data = '0;
  logic [LANES-1:0][10:0] in_tag = '0;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][31:0] out_data;
  logic [LANES-1:0][10:0] out_tag;
  logic [LANES-1:0] out_write;

  always #5 clk = ~clk;

  cfr_clipper #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .peak(peak),
    .floor(floor),
    .polar(polar),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_write(out_write)
  );

  // Vectors
  logic [131:0] vectors [MAX_VECTORS];
  int vector_count;

  function automatic logic [15:0] vector_peak(int n);
    return vectors[n][131:116];
  endfunction

  function automatic logic [15:0] vector_floor(int n);
    return vectors[n][115:100];
  endfunction

  function automatic logic [31:0] vector_input(int n);
    return vectors[n][99:68];
  endfunction

  function automatic logic vector_write(int n);
    return vectors[n][64];
  endfunction

  function automatic logic [31:0] vector_clip(int n);
    return vectors[n][63:32];
  endfunction

  function automatic logic [31:0] vector_polar(int n);
    return vectors[n][31:0];
  endfunction

  // Samples in flight, a ring for each lane
  localparam int RING = 256;

  int pending_index [LANES][RING];
  logic [10:0] pending_tag [LANES][RING];
  longint pending_cycle [LANES][RING];
  int pending_head [LANES];
  int pending_tail [LANES];
  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int written = 0;
  int lane_checked [LANES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Check outputs away from the clock edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!out_valid[lane]) begin
          if (out_write[lane]) begin
            fail($sformatf("lane %0d: write without valid", lane));
          end
        end else if (pending_head[lane] == pending_tail[lane]) begin
          fail($sformatf("lane %0d: output with no sample in flight", lane));
        end else begin
          check(lane, pending_head[lane] % RING);
          pending_head[lane]++;
        end
      end
    end
  end

  task automatic check(int lane, int slot);
    int n;
    longint latency;
    logic expect_write;
    logic [31:0] expect_data;

    n = pending_index[lane][slot];
    latency = cycle - pending_cycle[lane][slot];
    expect_write = polar ? 1'b1 : vector_write(n);
    expect_data = polar ? vector_polar(n) : vector_clip(n);
    checked++;
    lane_checked[lane]++;
    if (latency != (polar ? POLAR_LATENCY : CLIP_LATENCY)) begin
      fail($sformatf("lane %0d vector %0d: latency %0d", lane, n, latency));
    end
    if (out_tag[lane] != pending_tag[lane][slot]) begin
      fail($sformatf("lane %0d vector %0d: tag %0d, expected %0d", lane, n, out_tag[lane], pending_tag[lane][slot]));
    end
    if (out_write[lane] != expect_write) begin
      fail($sformatf("lane %0d vector %0d: write %0b, expected %0b", lane, n, out_write[lane], expect_write));
    end else if (expect_write) begin
      written++;
      if (out_data[lane] != expect_data) begin
        fail($sformatf("lane %0d vector %0d (%h, peak %0d, floor %0d, polar %0b): %h, expected %h", lane, n,
               vector_input(n), peak, floor, polar, out_data[lane], expect_data));
      end
    end
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_head[lane] != pending_tail[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Gated clock edges of each lane
  int clock_edges [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : clock_count
    always @(posedge dut.lanes[lane].u_lane.gclk) begin
      clock_edges[lane]++;
    end
  end

  // Wait for the lanes to drain, then check that their clocks have stopped
  task automatic drain();
    while (!lanes_empty()) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      clock_edges[lane] = 0;
    end
    repeat (10) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (clock_edges[lane] != 0) begin
        fail($sformatf("lane %0d clock ran %0d times while idle", lane, clock_edges[lane]));
      end
    end
  endtask

  // Feed every vector, a group of (peak, floor) at a time
  task automatic run_pass(bit polar_pass);
    int n = 0;
    polar = polar_pass;
    while (n < vector_count) begin
      peak = vector_peak(n);
      floor = vector_floor(n);
      while (n < vector_count && vector_peak(n) == peak && vector_floor(n) == floor) begin
        @(negedge clk);
        in_valid = '0;
        // Now and then a pause long enough to close the clock gate
        if ($urandom_range(0, 199) == 0) begin
          repeat (60) @(negedge clk);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (n < vector_count && vector_peak(n) == peak && vector_floor(n) == floor
              && $urandom_range(0, 3) != 0) begin
            in_valid[lane] = 1'b1;
            in_data[lane] = vector_input(n);
            in_tag[lane] = 11'($urandom);
            pending_index[lane][pending_tail[lane] % RING] = n;
            pending_tag[lane][pending_tail[lane] % RING] = in_tag[lane];
            pending_cycle[lane][pending_tail[lane] % RING] = cycle;
            pending_tail[lane]++;
            n++;
          end
        end
      end
      @(negedge clk);
      in_valid = '0;
      drain();
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
      lane_checked[lane] = 0;
    end
    for (int n = 0; n < MAX_VECTORS; n++) begin
      vectors[n] = '0;
    end
    $readmemh(VECTORS, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '0) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", VECTORS);
    end

    // Reset with an edge, which a two-state start would not give
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_pass(1'b0);
    run_pass(1'b1);
    // Back to the clip pass once more, to see the mode change both ways
    run_pass(1'b0);

    $display("%0d lanes, %0d vectors, %0d outputs checked, %0d written", LANES, vector_count, checked, written);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d outputs checked", lane, lane_checked[lane]);
      if (lane_checked[lane] == 0) begin
        fail($sformatf("lane %0d took no vector", lane));
      end
    end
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
