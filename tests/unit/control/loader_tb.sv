// Spectrum loader with the tone macro: framer gaps, short and long symbols, loop ownership windows, resets mid-burst
`timescale 1ns/1ps

module tb;

  localparam real HALF_PERIOD = 4.199;
  localparam int READ_LATENCY = 3;
  localparam int PHASES = 12;
  localparam int PHASE_CYCLES = 24000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        frm_valid = 1'b0;
  logic        frm_ready;
  logic [31:0] frm_data = 32'd0;
  logic        frm_last = 1'b0;
  logic        mem_req;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        tone_own = 1'b0;
  logic        tone_rd_req = 1'b0;
  logic [8:0]  tone_rd_addr = 9'd0;
  logic [31:0] tone_rd_data;
  logic        take = 1'b0;
  logic        take_half;
  logic        full_waiting;
  logic        release_half = 1'b0;
  logic        frame_err;

  // Reference model of the framing rules
  bit          model_dropping = 1'b1;
  int          model_count = 0;
  logic [31:0] model_points [256];
  logic [31:0] expected [$][256];
  logic [31:0] holding [256];
  int          model_errors = 0;
  int          pending_errors = 0;
  int          seen_errors = 0;
  int          next_take = 0;
  int          symbols_taken = 0;
  int          symbols_sent = 0;
  int          points_read = 0;
  int          both_pulses = 0;
  int          errors = 0;
  bit          prev_own = 1'b0;
  int          cycles_since_reset = 0;

  // Reads in flight
  logic        read_pipe [READ_LATENCY];
  logic [31:0] want_pipe [READ_LATENCY];
  logic [31:0] read_expect;

  always #(HALF_PERIOD) clk = ~clk;

  cfr_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_last(frm_last),
    .mem_req(mem_req),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata),
    .tone_own(tone_own),
    .tone_rd_req(tone_rd_req),
    .tone_rd_addr(tone_rd_addr),
    .tone_rd_data(tone_rd_data),
    .take(take),
    .take_half(take_half),
    .full_waiting(full_waiting),
    .release_half(release_half),
    .cmd_abort(1'b0),
    .frame_err(frame_err)
  );

  cfr_table_mem u_tone (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(mem_req),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .rdata(mem_rdata)
  );

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Port monitor: framing model, ready rule, error pulses, read data
  always @(posedge clk) begin
    if (!rst_n) begin
      model_dropping = 1'b1;
      model_count = 0;
      cycles_since_reset = 0;
      pending_errors = 0;
      for (int s = 0; s < READ_LATENCY; s++) begin
        read_pipe[s] = 1'b0;
      end
    end else begin
      cycles_since_reset++;
      model_errors += pending_errors;
      pending_errors = 0;

      // frm_ready sees tone_own one cycle late and is high while dropping
      if (frm_ready && prev_own && !model_dropping) begin
        fail("frm_ready high in the cycle after the loop owned the port");
      end
      if (!frm_ready && model_dropping && cycles_since_reset > 1) begin
        fail("frm_ready low while dropping");
      end

      if (frame_err) begin
        seen_errors++;
      end

      if (read_pipe[READ_LATENCY - 1]) begin
        points_read++;
        if (tone_rd_data !== want_pipe[READ_LATENCY - 1]) begin
          fail($sformatf("tone read gave %h, expected %h", tone_rd_data, want_pipe[READ_LATENCY - 1]));
        end
      end
      for (int s = READ_LATENCY - 1; s > 0; s--) begin
        read_pipe[s] = read_pipe[s - 1];
        want_pipe[s] = want_pipe[s - 1];
      end
      read_pipe[0] = tone_rd_req;
      want_pipe[0] = read_expect;

      if (frm_valid && frm_ready) begin
        if (model_dropping) begin
          if (frm_last) begin
            model_dropping = 1'b0;
          end
          model_count = 0;
        end else begin
          model_points[model_count] = frm_data;
          if (frm_last && model_count == 255) begin
            expected.push_back(model_points);
            model_count = 0;
          end else if (frm_last) begin
            pending_errors++;
            model_count = 0;
          end else if (model_count == 255) begin
            pending_errors++;
            model_dropping = 1'b1;
            model_count = 0;
          end else begin
            model_count++;
          end
        end
      end
    end
    prev_own = tone_own;
  end

  // Framer: normal, short, long and unterminated symbols (kinds 18 and 19 carry no frm_last) with random gaps
  task automatic send_point(input logic [31:0] data, input bit last, input int gap_percent);
    while ($urandom_range(0, 99) < gap_percent) begin
      frm_valid <= 1'b0;
      frm_data <= $urandom;
      frm_last <= 1'($urandom);
      @(posedge clk);
    end
    frm_valid <= 1'b1;
    frm_data <= data;
    frm_last <= last;
    @(posedge clk);
    while (!(frm_ready && rst_n)) begin
      @(posedge clk);
    end
  endtask

  initial begin
    int kind;
    int length;
    int gap;
    @(posedge clk);
    forever begin
      kind = $urandom_range(0, 19);
      gap = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(0, 60);
      if (kind < 14) begin
        length = 256;
      end else if (kind < 16) begin
        length = $urandom_range(1, 255);
      end else begin
        length = $urandom_range(257, 300);
      end
      for (int i = 0; i < length; i++) begin
        send_point({symbols_sent[15:0], 8'hA5, i[7:0]}, (i == length - 1) && (kind < 18), gap);
      end
      symbols_sent++;
    end
  end

  // Loop stand-in: takes full halves in turn, reads them inside ownership windows, releases them
  task automatic own_window(input bit whole, input int half);
    int order [256];
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
    end
    tone_own = 1'b1;
    repeat ($urandom_range(0, 3)) begin
      @(negedge clk);
    end
    for (int i = 0; i < 256; i++) begin
      order[i] = i;
    end
    if (!whole) begin
      order.shuffle();
    end
    for (int i = 0; i < 256; i++) begin
      while ($urandom_range(0, 9) == 0) begin
        tone_rd_req = 1'b0;
        @(negedge clk);
      end
      tone_rd_req = 1'b1;
      tone_rd_addr = {1'(half), 8'(order[i])};
      read_expect = holding[order[i]];
      @(negedge clk);
    end
    tone_rd_req = 1'b0;
    repeat ($urandom_range(0, 12)) begin
      @(negedge clk);
    end
    tone_own = 1'b0;
  endtask

  task automatic take_next(output int half);
    if (take_half != 1'(next_take)) begin
      fail("halves not taken in turn");
    end
    if (expected.size() == 0) begin
      fail("full half without a complete symbol");
    end else begin
      holding = expected.pop_front();
    end
    half = next_take;
    next_take = 1 - next_take;
    symbols_taken++;
  endtask

  task automatic loop_stand_in();
    int half;
    int iterations;
    bit have;
    have = 1'b0;
    forever begin
      repeat ($urandom_range(0, 400)) begin
        @(negedge clk);
      end
      if (!have) begin
        while (!full_waiting) begin
          @(negedge clk);
        end
        take_next(half);
        take = 1'b1;
        @(negedge clk);
        take = 1'b0;
        have = 1'b1;
      end
      own_window(1'b1, half);
      iterations = $urandom_range(0, 3);
      for (int n = 0; n < iterations; n++) begin
        repeat ($urandom_range(0, 300)) begin
          @(negedge clk);
        end
        own_window(1'b0, half);
      end
      repeat ($urandom_range(0, 50)) begin
        @(negedge clk);
      end

      // Release, sometimes in the same cycle as the next take
      if (full_waiting && $urandom_range(0, 2) == 0) begin
        take_next(half);
        take = 1'b1;
        release_half = 1'b1;
        both_pulses++;
        @(negedge clk);
        take = 1'b0;
        release_half = 1'b0;
        have = 1'b1;
      end else begin
        release_half = 1'b1;
        @(negedge clk);
        release_half = 1'b0;
        have = 1'b0;
      end
    end
  endtask

  initial begin
    $display("loader_tb: start");
    #1;
    rst_n = 1'b0;
    #50;
    for (int phase = 0; phase < PHASES; phase++) begin
      @(negedge clk);
      rst_n = 1'b1;
      fork
        loop_stand_in();
        begin
          repeat (PHASE_CYCLES + $urandom_range(0, 3000)) begin
            @(posedge clk);
          end
        end
      join_any
      disable fork;

      // Core reset mid-burst, at a random phase of the clock
      #($urandom_range(0, 8000) / 1000.0);
      rst_n = 1'b0;
      tone_own = 1'b0;
      tone_rd_req = 1'b0;
      take = 1'b0;
      release_half = 1'b0;
      expected.delete();
      next_take = 0;
      repeat (10) begin
        @(posedge clk);
      end
      $display("loader_tb: phase %0d, %0d symbols sent, %0d taken", phase, symbols_sent, symbols_taken);
    end

    if (seen_errors != model_errors) begin
      fail($sformatf("%0d frame_err pulses, expected %0d", seen_errors, model_errors));
    end
    if (symbols_taken < 100 || points_read < 256 * 150 || both_pulses < 5) begin
      fail($sformatf("too little traffic: %0d taken, %0d reads, %0d release with take", symbols_taken, points_read, both_pulses));
    end
    $display("loader_tb: %0d symbols sent, %0d taken, %0d framing errors, %0d points read back",
             symbols_sent, symbols_taken, model_errors, points_read);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
