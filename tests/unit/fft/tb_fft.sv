// Unit testbench of the FFT engine, on vectors written by gen_cases.py beside it
`timescale 1ns / 1ps

module tb_fft;

  parameter int LANES = 1;

  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_IFFT  = 3'd1;
  localparam logic [2:0] OP_CLIP  = 3'd2;
  localparam logic [2:0] OP_FFT   = 3'd3;
  localparam logic [2:0] OP_POLAR = 3'd4;
  localparam string CASES = "tests/cases/unit_fft/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Engine ports
  logic                   cmd_valid = 1'b0;
  logic [2:0]             cmd_op = '0;
  logic                   cmd_half = 1'b0;
  logic                   cmd_abort = 1'b0;
  logic                   busy;
  logic                   done;
  logic [3:0]             bank_rd_req;
  logic [3:0][8:0]        bank_rd_addr;
  logic [3:0][31:0]       bank_rd_data;
  logic [3:0]             bank_wr_req;
  logic [3:0][8:0]        bank_wr_addr;
  logic [3:0][31:0]       bank_wr_data;
  logic [2:0]             tw_req;
  logic [2:0][8:0]        tw_addr;
  logic [2:0][31:0]       tw_rdata;
  logic                   tone_own;
  logic                   tone_rd_req;
  logic [8:0]             tone_rd_addr;
  logic [31:0]            tone_rd_data;
  logic [7:0]             class_index;
  logic [1:0]             class_value;
  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][31:0] lane_in_data;
  logic [LANES-1:0][10:0] lane_in_tag;
  logic                   lane_polar;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][31:0] lane_out_data;
  logic [LANES-1:0][10:0] lane_out_tag;
  logic [LANES-1:0]       lane_out_write;
  logic                   polar_wr_valid;
  logic [10:0]            polar_wr_index;
  logic [31:0]            polar_wr_data;
  logic [11:0]            polar_allow = 12'd2048;
  logic                   reader_wait = 1'b0;
  logic [11:0]            polar_count;

  cfr_fft_engine #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_half(cmd_half),
    .cmd_abort(cmd_abort),
    .busy(busy),
    .done(done),
    .bank_rd_req(bank_rd_req),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .bank_wr_req(bank_wr_req),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .tw_req(tw_req),
    .tw_addr(tw_addr),
    .tw_rdata(tw_rdata),
    .tone_own(tone_own),
    .tone_rd_req(tone_rd_req),
    .tone_rd_addr(tone_rd_addr),
    .tone_rd_data(tone_rd_data),
    .class_index(class_index),
    .class_value(class_value),
    .lane_in_valid(lane_in_valid),
    .lane_in_data(lane_in_data),
    .lane_in_tag(lane_in_tag),
    .lane_polar(lane_polar),
    .lane_out_valid(lane_out_valid),
    .lane_out_data(lane_out_data),
    .lane_out_tag(lane_out_tag),
    .lane_out_write(lane_out_write),
    .polar_wr_valid(polar_wr_valid),
    .polar_wr_index(polar_wr_index),
    .polar_wr_data(polar_wr_data),
    .polar_allow(polar_allow),
    .reader_wait(reader_wait),
    .polar_count(polar_count)
  );

  // Banks, with a testbench port while the engine is idle
  logic            tb_rd_req = 1'b0;
  logic [8:0]      tb_rd_addr = '0;
  logic            tb_wr_req = 1'b0;
  logic [8:0]      tb_wr_addr = '0;
  logic [3:0]      tb_wr_bank = '0;
  logic [3:0][31:0] tb_wr_data = '0;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cfr_bank_mem u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .rd_req(busy ? bank_rd_req[b] : tb_rd_req),
      .rd_addr(busy ? bank_rd_addr[b] : tb_rd_addr),
      .rd_data(bank_rd_data[b]),
      .wr_req(busy ? bank_wr_req[b] : tb_wr_req && tb_wr_bank[b]),
      .wr_addr(busy ? bank_wr_addr[b] : tb_wr_addr),
      .wr_data(busy ? bank_wr_data[b] : tb_wr_data[b])
    );
  end

  // Twiddle copies and tone store
  logic        tb_table_we = 1'b0;
  logic [8:0]  tb_table_addr = '0;
  logic [31:0] tb_table_data = '0;

  for (genvar m = 0; m < 3; m++) begin : g_twiddle
    cfr_table_mem u_twiddle (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .req(busy ? tw_req[m] : tb_table_we),
      .we(!busy && tb_table_we),
      .addr(busy ? tw_addr[m] : tb_table_addr),
      .wdata(tb_table_data),
      .rdata(tw_rdata[m])
    );
  end

  logic tb_tone_we = 1'b0;

  cfr_table_mem u_tone (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .req(tone_own ? tone_rd_req : tb_tone_we),
    .we(!tone_own && tb_tone_we),
    .addr(tone_own ? tone_rd_addr : tb_table_addr),
    .wdata(tb_table_data),
    .rdata(tone_rd_data)
  );

  logic [1:0] classes [256];

  assign class_value = classes[class_index];

  // Clipper lanes
  logic [31:0] limits [2];

`ifdef REAL_CLIPPER
  cfr_clipper #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
`else
  clip_standin #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst_n(rst_n),
`endif
    .peak(limits[0][15:0]),
    .floor(limits[1][15:0]),
    .polar(lane_polar),
    .in_valid(lane_in_valid),
    .in_data(lane_in_data),
    .in_tag(lane_in_tag),
    .out_valid(lane_out_valid),
    .out_data(lane_out_data),
    .out_tag(lane_out_tag),
    .out_write(lane_out_write)
  );

  // Polar store
  logic [31:0] polar_store [2048];

  always @(posedge clk) begin
    if (polar_wr_valid) begin
      polar_store[polar_wr_index] <= polar_wr_data;
    end
  end

  // Checks while running
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int polar_next = 0;
  logic [4:0]  wait_history = '0;
  logic [11:0] allow_history [5];

  always @(posedge clk) begin
    if (rst_n) begin
      if (!busy && (|bank_wr_req || polar_wr_valid || |tw_req || tone_rd_req)) begin
        $error("engine access while idle");
        errors++;
      end
      if (cmd_abort && (|bank_wr_req || polar_wr_valid)) begin
        $error("write in the abort cycle");
        errors++;
      end
      if (done && busy) begin
        $error("done while busy");
        errors++;
      end
      if (polar_wr_valid) begin
        if (32'(polar_wr_index) != polar_next) begin
          $error("polar write %0d out of order, expected %0d", polar_wr_index, polar_next);
          errors++;
        end
        polar_next++;
      end
      // A polar read waits for its allowance and skips reader_wait cycles
      if (lane_polar && lane_in_valid[0]
          && (wait_history[4] || {1'b0, lane_in_tag[0]} >= allow_history[4])) begin
        $error("polar sample %0d read against the throttle", lane_in_tag[0]);
        errors++;
      end
    end
    wait_history <= {wait_history[3:0], reader_wait};
    allow_history[0] <= polar_allow;
    for (int s = 1; s < 5; s++) allow_history[s] <= allow_history[s-1];
  end

  // A bank's macro is enabled only in the cycle after a request to it
  for (genvar b = 0; b < 4; b++) begin : g_enable_check
    logic rd_req_q = 1'b0;
    logic wr_req_q = 1'b0;

    always @(posedge clk) begin
      if (rst_n && (g_bank[b].u_bank.u_macro.A_MEN !== rd_req_q || g_bank[b].u_bank.u_macro.B_MEN !== wr_req_q)) begin
        $error("bank %0d macro enabled %b %b after requests %b %b", b, g_bank[b].u_bank.u_macro.A_MEN,
               g_bank[b].u_bank.u_macro.B_MEN, rd_req_q, wr_req_q);
        errors++;
      end
      rd_req_q <= rst_n && g_bank[b].u_bank.rd_req;
      wr_req_q <= rst_n && g_bank[b].u_bank.wr_req;
    end
  end

  // Bank access from the testbench
  function automatic logic [1:0] bank_of(input int position);
    logic [10:0] p;
    p = 11'(position);
    bank_of = p[10:9] + p[8:7] + p[6:5] + p[4:3] + p[2:1] + {p[0], 1'b0};
  endfunction

  logic [31:0] image [2048];
  logic [31:0] expected [2048];

  task automatic write_banks();
    for (int w = 0; w < 512; w++) begin
      @(posedge clk);
      tb_wr_req <= 1'b1;
      tb_wr_addr <= 9'(w);
      tb_wr_bank <= 4'b1111;
      for (int q = 0; q < 4; q++) begin
        int p = 4 * w + q;
        tb_wr_data[bank_of(p)] <= image[p];
      end
    end
    @(posedge clk);
    tb_wr_req <= 1'b0;
    @(posedge clk);
  endtask

  task automatic read_banks();
    for (int step = 0; step < 512 + 3; step++) begin
      @(posedge clk);
      #1;
      if (step >= 3) begin
        for (int q = 0; q < 4; q++) begin
          int p = 4 * (step - 3) + q;
          image[p] = bank_rd_data[bank_of(p)];
        end
      end
      tb_rd_req = (step < 512);
      tb_rd_addr = 9'(step);
    end
    tb_rd_req = 1'b0;
  endtask

  task automatic check_banks(input string name);
    int mismatches = 0;
    read_banks();
    for (int p = 0; p < 2048; p++) begin
      if (image[p] !== expected[p]) begin
        if (mismatches < 5) begin
          $display("  %s: position %0d is %08h, model %08h", name, p, image[p], expected[p]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("%s: %0d of 2048 positions differ from the model", name, mismatches);
      failed++;
    end else begin
      $display("%s: 2048 positions match", name);
      passed++;
    end
  endtask

  task automatic check_polar(input string name);
    int mismatches = 0;
    for (int k = 0; k < 2048; k++) begin
      if (polar_store[k] !== expected[k]) begin
        if (mismatches < 5) begin
          $display("  %s: sample %0d is %08h, model %08h", name, k, polar_store[k], expected[k]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("%s: %0d of 2048 samples differ from the model", name, mismatches);
      failed++;
    end else begin
      $display("%s: 2048 samples match", name);
      passed++;
    end
  endtask

  // One command; returns cycles from the command to done
  task automatic run(input logic [2:0] op, input logic half, output int cycles);
    @(posedge clk);
    #1;
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_half = half;
    polar_next = 0;
    cycles = 0;
    do begin
      @(posedge clk);
      #1;
      cmd_valid = 1'b0;
      cycles++;
      if (!busy && !done) begin
        $error("busy fell without done");
        errors++;
        break;
      end
      if (cycles > 20000) begin
        $error("operation %0d never finished", op);
        errors++;
        break;
      end
    end while (!done);
  endtask

  task automatic load_tables();
    logic [31:0] words [512];
    logic [31:0] classes_read [256];
    $readmemh({CASES, "twiddle.hex"}, words);
    for (int a = 0; a < 512; a++) begin
      @(posedge clk);
      tb_table_we <= 1'b1;
      tb_table_addr <= 9'(a);
      tb_table_data <= words[a];
    end
    @(posedge clk);
    tb_table_we <= 1'b0;
    // Half 1 holds the symbol, half 0 its bit inverse
    $readmemh({CASES, "points.hex"}, words, 0, 255);
    for (int a = 0; a < 512; a++) begin
      @(posedge clk);
      tb_tone_we <= 1'b1;
      tb_table_addr <= 9'(a);
      tb_table_data <= a[8] ? words[a % 256] : ~words[a % 256];
    end
    @(posedge clk);
    tb_tone_we <= 1'b0;
    $readmemh({CASES, "classes.hex"}, classes_read);
    for (int t = 0; t < 256; t++) classes[t] = classes_read[t][1:0];
    $readmemh({CASES, "limits.hex"}, limits);
  endtask

  task automatic abort_after(input logic [2:0] op, input int delay);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    polar_next = 0;
    @(posedge clk);
    cmd_valid <= 1'b0;
    repeat (delay) @(posedge clk);
    cmd_abort <= 1'b1;
    @(posedge clk);
    cmd_abort <= 1'b0;
    repeat (40) begin
      @(posedge clk);
      if (busy || done) begin
        $error("engine still running after the abort");
        errors++;
      end
    end
  endtask

  int cycles;
  int cycles_inverse;
  logic throttling = 1'b0;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    load_tables();

    // Symbol: load, inverse, clip, forward with projection, final inverse, polar
    run(OP_LOAD, 1'b1, cycles);
    $display("FIGURE load_cycles %0d", cycles);
    $readmemh({CASES, "load.hex"}, expected);
    check_banks("load");

    run(OP_IFFT, 1'b0, cycles);
    cycles_inverse = cycles;
    $display("FIGURE inverse_cycles %0d", cycles);
    $readmemh({CASES, "inverse.hex"}, expected);
    check_banks("inverse");

    run(OP_CLIP, 1'b0, cycles);
    $display("FIGURE clip_cycles %0d (lanes %0d)", cycles, LANES);
    $readmemh({CASES, "clip.hex"}, expected);
    check_banks("clip");

    run(OP_FFT, 1'b1, cycles);
    $display("FIGURE forward_cycles %0d", cycles);
    $readmemh({CASES, "forward.hex"}, expected);
    check_banks("forward");

    run(OP_IFFT, 1'b0, cycles);
    $readmemh({CASES, "final.hex"}, expected);
    check_banks("final inverse");

    run(OP_POLAR, 1'b0, cycles);
    $display("FIGURE polar_cycles %0d", cycles);
    if (polar_count != 12'd2048) begin
      $error("polar_count %0d after the pass", polar_count);
      errors++;
    end
    $readmemh({CASES, "polar.hex"}, expected);
    check_polar("polar");

    // Throttled polar pass over the same samples
    for (int k = 0; k < 2048; k++) polar_store[k] = 32'h0;
    throttling = 1'b1;
    polar_allow <= 12'd0;
    fork
      begin
        run(OP_POLAR, 1'b0, cycles);
        throttling = 1'b0;
      end
      while (throttling) begin
        @(posedge clk);
        if (polar_allow < 12'd2048 && $urandom_range(2) == 0) polar_allow <= polar_allow + 12'd1;
        reader_wait <= ($urandom_range(4) == 0);
      end
    join
    reader_wait <= 1'b0;
    polar_allow <= 12'd2048;
    $display("throttled polar pass took %0d cycles", cycles);
    check_polar("throttled polar");

    // Aborts with writes in flight, in a transform stage and in the polar pass
    abort_after(OP_IFFT, 1300 + $urandom_range(40));
    abort_after(OP_POLAR, 700 + $urandom_range(40));

    // Full-scale noise through both transforms
    $readmemh({CASES, "noise.hex"}, image);
    write_banks();
    run(OP_IFFT, 1'b0, cycles);
    if (cycles != cycles_inverse) begin
      $error("inverse took %0d cycles, before %0d", cycles, cycles_inverse);
      errors++;
    end
    $readmemh({CASES, "noise_inverse.hex"}, expected);
    check_banks("noise inverse");

    // Forward cut at its last stage: the banks keep the first five stages
    $readmemh({CASES, "noise.hex"}, image);
    write_banks();
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_op <= OP_FFT;
    cmd_half <= 1'b0;
    @(posedge clk);
    cmd_valid <= 1'b0;
    @(posedge tone_own);
    @(posedge clk);
    cmd_abort <= 1'b1;
    @(posedge clk);
    cmd_abort <= 1'b0;
    repeat (3) begin
      @(posedge clk);
      if (busy || done) begin
        $error("engine still running after the abort");
        errors++;
      end
    end
    $readmemh({CASES, "noise_forward4.hex"}, expected);
    check_banks("noise forward, five stages");

    $readmemh({CASES, "noise.hex"}, image);
    write_banks();
    for (int t = 0; t < 256; t++) classes[t] = 2'd2;
    run(OP_FFT, 1'b0, cycles);
    $readmemh({CASES, "noise_forward.hex"}, expected);
    check_banks("noise forward");

    if (errors != 0) begin
      $display("%0d protocol errors", errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
