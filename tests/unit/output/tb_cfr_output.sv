// Output stage unit testbench: stream timing, prefix order, cuts, reader
// against polar writes, muting and the phase-step count, on the 512x64 pair or
// the single 1024x64 store
`timescale 1ns / 1ps

module tb;

  localparam int N_POINTS = cfr_pkg::N_POINTS;
  localparam int STREAM_LEN = cfr_pkg::STREAM_LEN;
  localparam int PREFIX_LEN = cfr_pkg::PREFIX_LEN;
  localparam int SPACING = cfr_pkg::SAMPLE_SPACING;
  localparam int FIRST_OFFSET = 62;
  localparam bit SINGLE = cfr_pkg::POLAR_MACROS == 1;
  // Engine read address to polar write
  localparam int ENGINE_LATENCY = 24;
  // Lone pass samples swept around a waiting read, this many cycles each way
  localparam int LONE_SPAN = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic stream_start = 1'b0;
  logic stream_stop = 1'b0;
  logic mod_valid;
  logic [15:0] mod_env;
  logic [15:0] mod_phase;
  logic mod_first;
  logic [15:0] phase_limit = 16'h2000;
  logic clear_steps = 1'b0;
  logic [31:0] phase_steps;
  logic phase_step;
  logic stream_active;
  logic [11:0] stream_pos;
  logic polar_wr_valid = 1'b0;
  logic [10:0] polar_wr_index = '0;
  logic [31:0] polar_wr_data = '0;
  logic polar_in_flight = 1'b0;
  logic reader_wait;
  logic [1:0] polar_req;
  logic [1:0] polar_we;
  logic [1:0][9:0] polar_addr;
  logic [1:0][63:0] polar_wdata;
  logic [1:0][63:0] polar_wmask;
  logic [1:0][63:0] polar_rdata;

  always #5 clk = ~clk;

  cfr_output dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .mod_valid(mod_valid),
    .mod_env(mod_env),
    .mod_phase(mod_phase),
    .mod_first(mod_first),
    .phase_limit(phase_limit),
    .clear_steps(clear_steps),
    .phase_steps(phase_steps),
    .phase_step(phase_step),
    .stream_active(stream_active),
    .stream_pos(stream_pos),
    .polar_wr_valid(polar_wr_valid),
    .polar_wr_index(polar_wr_index),
    .polar_wr_data(polar_wr_data),
    .polar_in_flight(polar_in_flight),
    .reader_wait(reader_wait),
    .polar_req(polar_req),
    .polar_we(polar_we),
    .polar_addr(polar_addr),
    .polar_wdata(polar_wdata),
    .polar_wmask(polar_wmask),
    .polar_rdata(polar_rdata)
  );

  if (SINGLE) begin : g_single
    cfr_polar_wide u_polar (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .req(polar_req[0]),
      .we(polar_we[0]),
      .addr(polar_addr[0]),
      .wdata(polar_wdata[0]),
      .wmask(polar_wmask[0]),
      .rdata(polar_rdata[0])
    );

    assign polar_rdata[1] = '0;
  end else begin : g_pair
    cfr_polar_mem u_polar0 (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .req(polar_req[0]),
      .we(polar_we[0]),
      .addr(polar_addr[0][8:0]),
      .wdata(polar_wdata[0]),
      .wmask(polar_wmask[0]),
      .rdata(polar_rdata[0])
    );

    cfr_polar_mem u_polar1 (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .req(polar_req[1]),
      .we(polar_we[1]),
      .addr(polar_addr[1][8:0]),
      .wdata(polar_wdata[1]),
      .wmask(polar_wmask[1]),
      .rdata(polar_rdata[1])
    );
  end

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  function automatic int body_of(int j);
    return (j + N_POINTS - PREFIX_LEN) % N_POINTS;
  endfunction

  // What the store holds, updated when a write is driven
  logic [31:0] store [N_POINTS];

  // Expected stream, as seen at the clock edges
  longint edge_count = 0;
  bit stream_on = 1'b0;
  longint stream_edge;
  int next_sample;
  int reads_seen;
  logic [31:0] read_data [STREAM_LEN];
  logic [15:0] previous_phase;
  int samples_seen = 0;
  int reader_waits = 0;
  int steps_expected = 0;
  int saturated_steps = 0;
  bit step_due [3];
  bit stream_done = 1'b0;
  bit [3:0] read_history = '0;
  logic [63:0] last_rdata;
  int port_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      check_edge();
    end
    edge_count <= edge_count + 1;
  end

  task automatic check_edge();
    int j;
    bit sample_due;
    bit read_now;
    int read_macro;

    // Stream position and the reader
    if (stream_on && stream_pos != 12'(reads_seen)) begin
      fail($sformatf("stream_pos %0d, expected %0d", stream_pos, reads_seen));
    end
    read_now = 1'b0;
    for (int macro = 0; macro < 2; macro++) begin
      if (polar_req[macro] && !polar_we[macro]) begin
        if (read_now) begin
          fail("two reads in one cycle");
        end
        read_now = 1'b1;
        read_macro = macro;
      end
    end
    if (read_now) begin
      if (!stream_on || reads_seen >= STREAM_LEN || !reader_wait) begin
        fail("read outside a stream or without reader_wait");
      end else begin
        j = body_of(reads_seen);
        if (SINGLE && (polar_wr_valid || polar_in_flight || stream_start || stream_stop)) begin
          fail($sformatf("read of stream sample %0d while the port is taken: write %0b, in flight %0b, start %0b, stop %0b",
                         reads_seen, polar_wr_valid, polar_in_flight, stream_start, stream_stop));
        end
        if (SINGLE ? (read_macro != 0 || polar_addr[0] != 10'(j / 2))
                   : (read_macro != j / 1024 || polar_addr[read_macro] != 10'((j % 1024) / 2))) begin
          fail($sformatf("read of stream sample %0d at macro %0d word %0d", reads_seen, read_macro,
                         polar_addr[read_macro]));
        end
        read_data[reads_seen] = store[j];
        reads_seen++;
      end
    end else if (reader_wait && stream_on && reads_seen < STREAM_LEN) begin
      // A waiting read must take the first cycle its macro is free. The single port is also taken
      // while a pass sample is in flight and in a cycle with a start or a stop.
      j = body_of(reads_seen);
      if (SINGLE ? !(polar_wr_valid || polar_in_flight || stream_start || stream_stop)
                 : !(polar_wr_valid && polar_wr_index[10] == 1'(j / 1024))) begin
        fail($sformatf("reader waited for stream sample %0d on a free port", reads_seen));
      end
      reader_waits++;
      if (SINGLE && (polar_in_flight || polar_wr_valid)) port_waits++;
    end

    // Single store: the read word changes only at the end of the second cycle after the macro
    // samples the read, which is four edges after the request
    if (SINGLE) begin
      if (polar_rdata[0] !== last_rdata && !read_history[3]) begin
        fail($sformatf("polar read word changed %0s", read_history[2] ? "one cycle early" : "with no read"));
      end
      last_rdata = polar_rdata[0];
      read_history = {read_history[2:0], read_now};
    end

    // Writes take their macro in the same cycle
    if (polar_wr_valid) begin
      int macro = SINGLE ? 0 : polar_wr_index[10];
      logic [63:0] mask = polar_wr_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      if (!polar_req[macro] || !polar_we[macro]
          || polar_addr[macro] != (SINGLE ? polar_wr_index[10:1] : {1'b0, polar_wr_index[9:1]})
          || polar_wmask[macro] != mask || (polar_wdata[macro] & mask) != ({2{polar_wr_data}} & mask)) begin
        fail($sformatf("write of sample %0d not passed to its macro", polar_wr_index));
      end
    end
    for (int macro = 0; macro < 2; macro++) begin
      if (polar_we[macro] && !(polar_wr_valid && (SINGLE ? macro == 0 : polar_wr_index[10] == 1'(macro)))) begin
        fail("write with no write from the engine");
      end
    end

    // Samples at E + 62 + 320 j only, zero outputs in between
    sample_due = stream_on && next_sample < STREAM_LEN
                 && edge_count == stream_edge + FIRST_OFFSET + SPACING * next_sample;
    if (mod_valid != sample_due) begin
      fail($sformatf("mod_valid %0b, expected %0b (stream sample %0d)", mod_valid, sample_due, next_sample));
    end
    if (!mod_valid) begin
      if (mod_env != '0 || mod_phase != '0 || mod_first) begin
        fail("outputs not zero while mod_valid is low");
      end
    end else if (sample_due) begin
      if (next_sample >= reads_seen) begin
        fail($sformatf("stream sample %0d put out before its read", next_sample));
      end else if ({mod_env, mod_phase} != read_data[next_sample] || mod_first != (next_sample == 0)) begin
        fail($sformatf("stream sample %0d: %h first %0b, expected %h", next_sample, {mod_env, mod_phase},
                       mod_first, read_data[next_sample]));
      end
      samples_seen++;
    end

    // Phase steps count two edges after the sample is seen, up to all ones; a clear wins. The step
    // shows on phase_step in the cycle before, counted or not.
    if (phase_steps != 32'(steps_expected)) begin
      fail($sformatf("phase_steps %0d, expected %0d", phase_steps, steps_expected));
    end
    if (phase_step !== step_due[1]) begin
      fail($sformatf("phase_step %0b, expected %0b", phase_step, step_due[1]));
    end
    if (step_due[1] && 32'(steps_expected) == '1) begin
      saturated_steps++;
    end
    if (clear_steps) begin
      steps_expected = 0;
    end else if (step_due[1] && 32'(steps_expected) != '1) begin
      steps_expected++;
    end
    step_due[1] = step_due[0];
    step_due[0] = 1'b0;
    if (sample_due && mod_valid) begin
      if (next_sample > 0) begin
        step_due[0] = over_limit(mod_phase - previous_phase);
      end
      previous_phase = mod_phase;
    end

    // Stream state for the next edge
    if (sample_due) begin
      next_sample++;
      if (next_sample == STREAM_LEN) begin
        stream_on = 1'b0;
        stream_done = 1'b1;
      end
    end
    if (stream_active != stream_on) begin
      fail($sformatf("stream_active %0b", stream_active));
    end
    if (stream_start) begin
      stream_on = 1'b1;
      stream_edge = edge_count;
      next_sample = 0;
      reads_seen = 0;
    end else if (stream_stop) begin
      stream_on = 1'b0;
    end
  endtask

  function automatic bit over_limit(logic [15:0] step);
    int size = $signed(step);
    if (size < 0) begin
      size = -size;
    end
    return size > int'(phase_limit);
  endfunction

  // Engine: polar writes a fixed latency after their reads, which reader_wait holds off
  bit engine_on = 1'b0;
  bit engine_trail = 1'b0;
  int engine_next;
  int engine_last;
  bit pipe_valid [ENGINE_LATENCY];
  int pipe_index [ENGINE_LATENCY];
  int engine_stalls = 0;
  bit lone_due = 1'b0;
  int lone_index;

  always @(posedge clk) begin
    bit issue;
    #1;
    polar_wr_valid = pipe_valid[ENGINE_LATENCY-1];
    polar_wr_index = 11'(pipe_index[ENGINE_LATENCY-1]);
    polar_wr_data = $urandom;
    if (polar_wr_valid) begin
      store[polar_wr_index] = polar_wr_data;
    end
    for (int stage = ENGINE_LATENCY - 1; stage > 0; stage--) begin
      pipe_valid[stage] = pipe_valid[stage-1];
      pipe_index[stage] = pipe_index[stage-1];
    end

    // Samples issued in earlier cycles and not yet written, the one written now included
    polar_in_flight = polar_wr_valid;
    for (int stage = 1; stage < ENGINE_LATENCY; stage++) begin
      polar_in_flight |= pipe_valid[stage];
    end

    issue = engine_on && engine_next <= engine_last
            && (!engine_trail || engine_next + PREFIX_LEN < int'(stream_pos));
    if (issue && reader_wait) begin
      engine_stalls++;
      issue = 1'b0;
    end
    pipe_valid[0] = issue;
    pipe_index[0] = engine_next;
    if (issue) begin
      engine_next++;
    end else if (lone_due && !reader_wait) begin
      pipe_valid[0] = 1'b1;
      pipe_index[0] = lone_index;
      lone_due = 1'b0;
    end
  end

  task automatic run_engine(int first, int last, bit trail);
    engine_next = first;
    engine_last = last;
    engine_trail = trail;
    engine_on = 1'b1;
  endtask

  task automatic wait_engine();
    while (engine_next <= engine_last) begin
      @(posedge clk);
    end
    repeat (ENGINE_LATENCY + 2) @(posedge clk);
    engine_on = 1'b0;
  endtask

  // One-cycle pulses, sampled at the next edge
  task automatic pulse_start();
    @(posedge clk);
    #1 stream_start = 1'b1;
    @(posedge clk);
    #1 stream_start = 1'b0;
  endtask

  task automatic pulse_stop();
    @(posedge clk);
    #1 stream_stop = 1'b1;
    @(posedge clk);
    #1 stream_stop = 1'b0;
  endtask

  // Wait until just after the edge that sees stream sample j
  task automatic wait_sample(int j);
    while (!(stream_on == 1'b0 || next_sample > j)) begin
      @(posedge clk);
    end
  endtask

  task automatic idle_clock_check();
    int edges = 0;
    fork
      repeat (100) @(posedge clk);
      forever begin
        @(posedge dut.gclk);
        edges++;
      end
    join_any
    disable fork;
    if (edges != 0) begin
      fail($sformatf("output clock ran %0d times while idle", edges));
    end
  endtask

  // Phases with steps near the limit, at the limit, and half a turn
  task automatic fill_store(int seed_step);
    logic [15:0] phase = 16'($urandom);
    for (int k = 0; k < N_POINTS; k++) begin
      case ($urandom_range(0, 7))
        0: phase += phase_limit;
        1: phase -= phase_limit;
        2: phase += phase_limit + 16'd1;
        3: phase -= phase_limit + 16'd1;
        4: phase += 16'h8000;
        default: phase += 16'($urandom_range(0, 2 * seed_step)) - 16'(seed_step);
      endcase
      write_direct(k, {16'($urandom), phase});
    end
  endtask

  // Load the store through the write port, one sample a cycle
  task automatic write_direct(int k, logic [31:0] data);
    @(posedge clk);
    #2;
    polar_wr_valid = 1'b1;
    polar_wr_index = 11'(k);
    polar_wr_data = data;
    store[k] = data;
    @(posedge clk);
    #2 polar_wr_valid = 1'b0;
  endtask

  // The edge that sees stream sample j; the stage puts it out one edge before
  function automatic longint slot_edge(int j);
    return stream_edge + FIRST_OFFSET + SPACING * j;
  endfunction

  // Return just after edge target
  task automatic wait_edge(longint target);
    while (edge_count < target) begin
      @(posedge clk);
    end
  endtask

  initial begin
    for (int stage = 0; stage < ENGINE_LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_index[stage] = 0;
    end
    step_due[0] = 1'b0;
    step_due[1] = 1'b0;
    step_due[2] = 1'b0;

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // Muted after reset, with the clock stopped
    repeat (400) @(posedge clk);
    idle_clock_check();

    // Fill, then one whole stream with the next symbol's polar pass trailing the reader
    fill_store(300);
    pulse_start();
    wait_sample(200);
    run_engine(0, N_POINTS - 1, 1'b1);
    wait_sample(400);
    // Clear exactly when a step is counted: the clear wins
    @(negedge clk);
    while (!step_due[1] || steps_expected == 0) begin
      @(negedge clk);
    end
    clear_steps = 1'b1;
    @(negedge clk);
    clear_steps = 1'b0;
    if (steps_expected != 0) begin
      fail("clear lost against a step");
    end
    wait_sample(900);
    // Clear at a quiet time
    @(posedge clk);
    #1 clear_steps = 1'b1;
    @(posedge clk);
    #1 clear_steps = 1'b0;
    wait_engine();
    while (stream_on) begin
      @(posedge clk);
    end
    if (!stream_done) begin
      fail("first stream did not finish");
    end
    repeat (2 * SPACING) @(posedge clk);
    $display("full stream: %0d samples, %0d steps counted, engine held %0d cycles", samples_seen, phase_steps,
             engine_stalls);

    // Lone pass samples issued around the rise of a waiting read, one offset a slot, so that each
    // is written from a few cycles before the read to a few after it
    pulse_start();
    for (int offset = -LONE_SPAN; offset <= LONE_SPAN; offset++) begin
      automatic int slot = 4 + offset + LONE_SPAN;
      wait_edge(slot_edge(slot) - ENGINE_LATENCY + offset);
      lone_index = body_of(slot + 40);
      lone_due = 1'b1;
    end
    wait_sample(4 + 2 * LONE_SPAN + 2);
    pulse_stop();
    repeat (2 * SPACING) @(posedge clk);
    $display("lone samples: reader waited %0d cycles for the pass", port_waits);

    // Starts swept over the first free cycle of a read that a lone pass sample holds. The read must
    // give way to the start, or the new stream's first read follows it in the macro's idle cycle.
    pulse_start();
    for (int offset = -3; offset <= 3; offset++) begin
      wait_edge(slot_edge(2) - 11);
      lone_index = body_of(40);
      lone_due = 1'b1;
      wait_edge(slot_edge(2) + ENGINE_LATENCY - 10 + offset);
      #1 stream_start = 1'b1;
      @(posedge clk);
      #1 stream_start = 1'b0;
    end
    wait_sample(3);
    pulse_stop();
    repeat (2 * SPACING) @(posedge clk);

    // The count two short of saturation, which no stream reaches in a simulation
    @(negedge clk);
    force dut.phase_steps = 32'hFFFF_FFFE;
    steps_expected = -2;
    @(negedge clk);
    release dut.phase_steps;

    // First sample on time while a polar pass writes the prefix's macro back to back
    phase_limit = 16'h0100;
    run_engine(N_POINTS / 2, N_POINTS - 1, 1'b0);
    repeat (30) @(posedge clk);
    pulse_start();
    wait_sample(3);
    wait_engine();

    // Cut by a stop between slots
    wait_sample(6);
    repeat (100) @(posedge clk);
    pulse_stop();
    repeat (3 * SPACING) @(posedge clk);

    // Cut by a new start between slots, then by a start on a slot edge
    pulse_start();
    wait_sample(4);
    repeat (50) @(posedge clk);
    pulse_start();
    wait_sample(2);
    wait_edge(slot_edge(3) - 2);
    #1 stream_start = 1'b1;
    @(posedge clk);
    #1 stream_start = 1'b0;

    // A stop on a slot edge, with the limit at its ends
    phase_limit = 16'h0000;
    wait_sample(5);
    wait_edge(slot_edge(6) - 2);
    #1 stream_stop = 1'b1;
    @(posedge clk);
    #1 stream_stop = 1'b0;
    repeat (2 * SPACING) @(posedge clk);
    phase_limit = 16'h7FFF;
    pulse_start();
    wait_sample(8);
    pulse_stop();
    repeat (SPACING) @(posedge clk);

    // The clock stops once the stream and the step count are done
    repeat (4) @(posedge clk);
    idle_clock_check();
    if (phase_steps != '1 || saturated_steps < 3) begin
      fail($sformatf("phase_steps %h with %0d steps while saturated", phase_steps, saturated_steps));
    end

    $display("%0d samples checked, reader waited %0d cycles, engine held %0d cycles, %0d steps while saturated, %0d errors",
             samples_seen, reader_waits, engine_stalls, saturated_steps, errors);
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
