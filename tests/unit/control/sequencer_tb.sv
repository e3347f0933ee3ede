// Sequencer against engine, loader and output stand-ins: early, doubled and missing strobes, underrun, run cleared mid-symbol
`timescale 1ns/1ps

module tb;

  import cfr_pkg::*;

  // The output stand-in puts out a sample every SPACING cycles instead of 320, so a period is short.
  localparam int SPACING = 8;
  localparam int FIRST_OFFSET = 62;
  localparam int PERIOD = 17600;
  localparam int POLAR_LATENCY = 10;
  localparam int SYMBOLS = 1024;

  localparam int OP_LOAD = 0;
  localparam int OP_IFFT = 1;
  localparam int OP_CLIP = 2;
  localparam int OP_FFT = 3;
  localparam int OP_POLAR = 4;

  localparam int STAGE_TAKEN = 0;
  localparam int STAGE_LOAD = 1;
  localparam int STAGE_IFFT = 2;
  localparam int STAGE_CLIP = 3;
  localparam int STAGE_FFT = 4;
  localparam int STAGE_FINAL = 5;
  localparam int STAGE_POLAR = 6;
  localparam int STAGE_FINISHED = 7;
  localparam int STAGE_ABANDONED = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        sym_strobe = 1'b0;
  logic        ctrl_run = 1'b0;
  logic [7:0]  iterations = 8'd4;
  logic        busy = 1'b0;
  logic        done = 1'b0;
  logic [11:0] polar_count = 12'd0;
  logic        take_half = 1'b0;
  logic        full_waiting = 1'b0;
  logic        stream_active = 1'b0;
  logic [11:0] stream_pos = 12'd0;
  logic        clear_stats = 1'b0;

  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic        cmd_half;
  logic        cmd_abort;
  logic        take;
  logic        release_half;
  logic        stream_start;
  logic        stream_stop;
  logic [11:0] polar_allow;
  logic        idle;
  logic        overrun_set;
  logic        underrun_set;
  logic [7:0]  iter_count;
  logic [15:0] iter_cycles;
  logic        streaming;

  always #4.199 clk = ~clk;

  cfr_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .sym_strobe(sym_strobe),
    .ctrl_run(ctrl_run),
    .iterations(iterations),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_half(cmd_half),
    .cmd_abort(cmd_abort),
    .busy(busy),
    .done(done),
    .polar_count(polar_count),
    .take(take),
    .take_half(take_half),
    .full_waiting(full_waiting),
    .release_half(release_half),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .stream_active(stream_active),
    .stream_pos(stream_pos),
    .polar_allow(polar_allow),
    .idle(idle),
    .overrun_set(overrun_set),
    .underrun_set(underrun_set),
    .iter_count(iter_count),
    .iter_cycles(iter_cycles),
    .clear_stats(clear_stats),
    .streaming(streaming)
  );

  // Bench state
  int errors = 0;
  int cycle = 0;
  bit done_late = 1'b0;
  bit strobe_at_polar = 1'b0;

  // Loader stand-in: 0 empty, 1 full, 2 in use
  int half_state [2];
  int take_ptr = 0;
  int fill_ptr = 0;
  int fill_timer = 0;
  int fill_delay = 300;
  bit framer_on = 1'b1;

  // Engine stand-in
  int eng_op = -1;
  int eng_left = 0;
  int eng_symbol = 0;
  int issue_k = 0;
  int written = 0;
  bit land_valid [POLAR_LATENCY];
  int land_k [POLAR_LATENCY];
  int owner [2048];

  // Output stand-in
  bit out_active = 1'b0;
  int out_symbol = 0;
  int out_pos = 0;
  int out_next = 0;
  int out_count = 0;

  // Symbol ledger
  int sym_count = 0;
  int cur = 0;
  int sym_half [SYMBOLS];
  int sym_iter [SYMBOLS];
  int sym_ffts [SYMBOLS];
  int sym_written [SYMBOLS];
  int sym_stage [SYMBOLS];
  bit sym_released [SYMBOLS];
  bit sym_streamed [SYMBOLS];

  // Expectations for the cycle after a strobe decision
  bit strobe_seen = 1'b0;
  bit expect_valid = 1'b0;
  bit expect_overrun = 1'b0;
  bit expect_underrun = 1'b0;
  bit expect_start = 1'b0;
  bit expect_abort = 1'b0;
  bit expect_final = 1'b0;
  int start_symbol = 0;
  int finishing_op = -1;
  bit prev_out_active = 1'b0;
  int throttled_run = 0;

  // Iteration timing
  int iter_begin = 0;
  int iter_max = 0;
  bit iter_open = 1'b0;
  int last_iter_count = 0;

  // Event counts
  int count_overrun = 0;
  int count_underrun = 0;
  int count_streams = 0;
  int count_finished = 0;
  int count_trail = 0;
  int count_abort_stage [9];

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int duration(input int op);
    case (op)
      OP_LOAD: return 40 + $urandom_range(0, 8);
      OP_CLIP: return 50 + $urandom_range(0, 8);
      default: return 60 + $urandom_range(0, 8);
    endcase
  endfunction

  function automatic bit symbol_ready(input int s);
    if (s == 0) begin
      return 1'b0;
    end
    return sym_stage[s] == STAGE_FINISHED || (sym_stage[s] == STAGE_POLAR && sym_written[s] > 1936);
  endfunction

  function automatic bit symbol_computing(input int s);
    return s != 0 && sym_stage[s] != STAGE_ABANDONED && !symbol_ready(s);
  endfunction

  // One clocked process: check the cycle that just ended, then move the stand-ins on
  always @(posedge clk) begin
    bit decision;
    bit ready_unstreamed;
    bit computing;
    bit issue;
    int latched;
    int command_symbol;

    cycle++;
    if (!rst_n) begin
      strobe_seen = 1'b0;
      expect_valid = 1'b0;
    end else begin
      decision = strobe_seen;
      computing = symbol_computing(cur);
      command_symbol = cur;

      // Status of the cycle that just ended
      if (idle && (eng_op != -1 || busy || computing)) begin
        fail("idle while a symbol is computed");
      end
      if (streaming != stream_active) fail("streaming");
      if (int'(iter_count) != last_iter_count) begin
        fail($sformatf("ITER_COUNT %0d, expected %0d", iter_count, last_iter_count));
      end
      ready_unstreamed = symbol_ready(cur) && !sym_streamed[cur];

      // Registered results of the previous decision
      if (overrun_set != (expect_valid && expect_overrun)) fail("overrun_set");
      if (underrun_set != (expect_valid && expect_underrun)) fail("underrun_set");
      if (stream_start != (expect_valid && expect_start)) fail("stream_start");
      if (stream_stop != (expect_valid && !expect_start)) fail("stream_stop");
      if (cmd_abort != (expect_valid && expect_abort)) fail("cmd_abort");
      if (overrun_set) count_overrun++;
      if (underrun_set) count_underrun++;
      expect_valid = 1'b0;

      // Commands
      if (cmd_valid) begin
        if (eng_op != -1) fail("command while the engine works");
        if (expect_final && !(cmd_op == 3'(OP_IFFT))) fail("release without the final IFFT");
        case (int'(cmd_op))
          OP_LOAD: begin
            if (sym_stage[command_symbol] != STAGE_TAKEN) fail("LOAD out of order");
            if (cmd_half != 1'(sym_half[command_symbol])) fail("LOAD half");
            sym_stage[command_symbol] = STAGE_LOAD;
          end
          OP_IFFT: begin
            if (sym_ffts[command_symbol] < sym_iter[command_symbol]) begin
              if (!(sym_stage[command_symbol] == STAGE_LOAD || sym_stage[command_symbol] == STAGE_FFT)) fail("IFFT out of order");
              sym_stage[command_symbol] = STAGE_IFFT;
              iter_begin = cycle;
              iter_open = 1'b1;
            end else begin
              if (!expect_final) fail("final IFFT without release");
              sym_stage[command_symbol] = STAGE_FINAL;
            end
          end
          OP_CLIP: begin
            if (sym_stage[command_symbol] != STAGE_IFFT) fail("CLIP out of order");
            sym_stage[command_symbol] = STAGE_CLIP;
          end
          OP_FFT: begin
            if (sym_stage[command_symbol] != STAGE_CLIP) fail("FFT out of order");
            if (cmd_half != 1'(sym_half[command_symbol])) fail("FFT half");
            sym_stage[command_symbol] = STAGE_FFT;
          end
          OP_POLAR: begin
            if (sym_stage[command_symbol] != STAGE_FINAL) fail("POLAR out of order");
            if (sym_ffts[command_symbol] != sym_iter[command_symbol]) fail($sformatf("%0d iterations, latched %0d", sym_ffts[command_symbol], sym_iter[command_symbol]));
            sym_stage[command_symbol] = STAGE_POLAR;
            if (out_active && out_symbol != command_symbol) begin
              count_trail++;
            end
          end
          default: fail("unknown command");
        endcase
        eng_op = int'(cmd_op);
        eng_left = duration(eng_op);
        eng_symbol = command_symbol;
        if (eng_op == OP_POLAR) begin
          issue_k = 0;
          written = 0;
        end
      end else if (expect_final) begin
        fail("release without a command");
      end
      expect_final = 1'b0;

      // Release with the done of the last FFT, the final IFFT command following
      if (!decision && release_half) begin
        if (!(sym_stage[command_symbol] == STAGE_FFT || (sym_stage[command_symbol] == STAGE_LOAD && sym_iter[command_symbol] == 0)) || sym_released[command_symbol] || !done) begin
          fail("release outside the final IFFT");
        end
        sym_released[command_symbol] = 1'b1;
        expect_final = 1'b1;
      end

      // Engine: done ends the operation, abort stops it at once
      if (done) begin
        if (eng_symbol == cur && sym_stage[cur] == STAGE_FFT) begin
          sym_ffts[cur]++;
          if (iter_open && cycle - iter_begin + 1 > iter_max) begin
            iter_max = cycle - iter_begin + 1;
          end
          iter_open = 1'b0;
        end
        if (finishing_op == OP_POLAR && sym_stage[eng_symbol] == STAGE_POLAR) begin
          sym_stage[eng_symbol] = STAGE_FINISHED;
          last_iter_count = sym_iter[eng_symbol];
          count_finished++;
        end
      end
      if (cmd_abort) begin
        eng_op = -1;
        for (int s = 0; s < POLAR_LATENCY; s++) begin
          land_valid[s] = 1'b0;
        end
      end

      // Decision cycle
      if (decision) begin
        if (take != (ctrl_run && full_waiting)) fail("take at the strobe");
        if (release_half != (computing && !sym_released[cur])) fail("release at the strobe");
        expect_valid = 1'b1;
        expect_overrun = computing;
        expect_underrun = ctrl_run && !full_waiting;
        expect_start = ready_unstreamed;
        expect_abort = computing && sym_stage[cur] != STAGE_TAKEN;
        if (computing) begin
          count_abort_stage[sym_stage[cur]]++;
          sym_stage[cur] = STAGE_ABANDONED;
          sym_released[cur] = 1'b1;
          iter_open = 1'b0;
        end
        if (ready_unstreamed) begin
          sym_streamed[cur] = 1'b1;
          start_symbol = cur;
          if (sym_stage[cur] == STAGE_POLAR) begin
            last_iter_count = sym_iter[cur];
          end
        end
        if (take) begin
          sym_count++;
          cur = sym_count;
          sym_half[cur] = take_ptr;
          latched = (int'(iterations) > ITER_MAX) ? ITER_MAX : int'(iterations);
          sym_iter[cur] = latched;
          sym_ffts[cur] = 0;
          sym_written[cur] = 0;
          sym_stage[cur] = STAGE_TAKEN;
          sym_released[cur] = 1'b0;
          sym_streamed[cur] = 1'b0;
        end
      end else begin
        if (take) fail("take without a strobe");
      end


      // Polar writes land in order, and no sample may overtake the reader of an older stream
      if (land_valid[POLAR_LATENCY - 1]) begin
        if (out_active && out_symbol != eng_symbol && land_k[POLAR_LATENCY - 1] + 112 >= out_pos) begin
          fail($sformatf("polar sample %0d written before stream position %0d was read", land_k[POLAR_LATENCY - 1],
                         land_k[POLAR_LATENCY - 1] + 112));
        end
        owner[land_k[POLAR_LATENCY - 1]] = eng_symbol;
        written++;
        sym_written[eng_symbol] = written;
      end
      for (int s = POLAR_LATENCY - 1; s > 0; s--) begin
        land_valid[s] = land_valid[s - 1];
        land_k[s] = land_k[s - 1];
      end
      issue = (eng_op == OP_POLAR) && busy && issue_k < 2048 && issue_k < int'(polar_allow);
      land_valid[0] = issue;
      land_k[0] = issue_k;
      if (issue) begin
        issue_k++;
      end
      if (eng_op == OP_POLAR && busy && !(out_active && out_symbol != eng_symbol) && polar_allow != 12'd2048) begin
        throttled_run++;
        if (throttled_run > 2) begin
          fail("polar pass throttled without an older stream");
        end
      end else begin
        throttled_run = 0;
      end

      // Engine outputs for the next cycle
      done <= 1'b0;
      if (done && finishing_op == OP_IFFT && sym_strobe) begin
        sym_strobe <= 1'b0;
      end
      if (eng_op == -1) begin
        busy <= 1'b0;
      end else if (eng_op == OP_POLAR) begin
        busy <= 1'b1;
        if (written == 2048) begin
          finishing_op = eng_op;
          eng_op = -1;
          busy <= done_late;
          done <= 1'b1;
        end
      end else begin
        busy <= 1'b1;
        eng_left--;
        if (eng_left == 0) begin
          finishing_op = eng_op;
          eng_op = -1;
          busy <= done_late;
          done <= 1'b1;

          // Strobe seen in the cycle of the POLAR command
          if (strobe_at_polar && finishing_op == OP_IFFT && sym_stage[eng_symbol] == STAGE_FINAL) begin
            sym_strobe <= 1'b1;
            strobe_at_polar = 1'b0;
          end
        end
      end
      polar_count <= 12'(written);

      // Output stand-in: the reader checks that every sample it reads belongs to its symbol
      if (out_active && out_pos < 2160 && cycle == out_next) begin
        int k;
        k = (out_pos < 112) ? 1936 + out_pos : out_pos - 112;
        if (owner[k] != out_symbol) begin
          fail($sformatf("stream of symbol %0d reads sample %0d of symbol %0d", out_symbol, k, owner[k]));
        end
        out_pos++;
        out_next = (out_pos == 1) ? cycle + FIRST_OFFSET : cycle + SPACING;
        if (out_pos == 2160) begin
          out_next = cycle + SPACING;
        end
      end else if (out_active && out_pos == 2160 && cycle >= out_next) begin
        out_active = 1'b0;
      end
      if (stream_stop || stream_start) begin
        out_active = 1'b0;
      end
      if (stream_start) begin
        out_active = 1'b1;
        out_symbol = start_symbol;
        out_pos = 0;
        out_next = cycle + 1;
        count_streams++;
      end
      stream_active <= out_active;
      stream_pos <= 12'(out_pos);

      // Loader stand-in
      if (release_half) begin
        if (half_state[0] == 2) begin
          half_state[0] = 0;
        end else if (half_state[1] == 2) begin
          half_state[1] = 0;
        end else begin
          fail("release without a half in use");
        end
      end
      if (take) begin
        if (half_state[take_ptr] != 1) fail("take of a half that is not full");
        half_state[take_ptr] = 2;
        take_ptr = 1 - take_ptr;
      end
      if (half_state[0] == 2 && half_state[1] == 2) fail("both halves in use");
      if (framer_on && half_state[fill_ptr] == 0) begin
        fill_timer++;
        if (fill_timer >= fill_delay) begin
          half_state[fill_ptr] = 1;
          fill_ptr = 1 - fill_ptr;
          fill_timer = 0;
        end
      end
      full_waiting <= (half_state[take_ptr] == 1);
      take_half <= 1'(take_ptr);

    end
    strobe_seen = sym_strobe;
  end

  // Stimulus helpers
  task automatic wait_cycles(input int n);
    repeat (n) begin
      @(negedge clk);
    end
  endtask

  task automatic strobe(input int length = 1);
    @(negedge clk);
    sym_strobe = 1'b1;
    repeat (length) begin
      @(negedge clk);
    end
    sym_strobe = 1'b0;
  endtask

  task automatic check_iter_stats(input string where);
    wait_cycles(3);
    if (int'(iter_cycles) != iter_max) begin
      fail($sformatf("%s: ITER_CYCLES %0d, measured %0d", where, iter_cycles, iter_max));
    end
    if (int'(iter_count) != last_iter_count) begin
      fail($sformatf("%s: ITER_COUNT %0d, expected %0d", where, iter_count, last_iter_count));
    end
  endtask

  task automatic periods(input int n);
    repeat (n) begin
      strobe();
      wait_cycles(PERIOD - 2);
    end
  endtask

  initial begin
    int offsets [10];
    $display("sequencer_tb: start");
    done_late = 1'($urandom_range(0, 1));
    #1;
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    // Command outputs at their reset values, none unknown
    if (cmd_valid !== 1'b0 || cmd_op !== 3'(OP_LOAD) || cmd_half !== 1'b0 || cmd_abort !== 1'b0) begin
      fail($sformatf("command %b op %0d half %b abort %b after reset", cmd_valid, cmd_op, cmd_half, cmd_abort));
    end

    // Run cleared: strobes start nothing and report nothing
    if (!idle) fail("not idle after reset");
    periods(2);

    // Sustained operation, the polar pass trailing the reader
    ctrl_run = 1'b1;
    iterations = 8'd4;
    wait_cycles(1000);
    periods(5);
    check_iter_stats("sustained");
    if (count_overrun != 0 || count_underrun != 0) fail("overrun or underrun in sustained operation");
    if (count_trail < 3) fail("polar pass never trailed the reader");
    $display("sequencer_tb: sustained done, %0d streams, %0d overruns", count_streams, count_overrun);

    // Doubled strobes, then early strobes in every stage of a symbol
    strobe(2);
    wait_cycles(PERIOD - 2);
    strobe(3);
    wait_cycles(PERIOD - 2);
    offsets = '{1, 2, 30, 80, 200, 300, 500, 900, 3000, 12000};
    foreach (offsets[i]) begin
      strobe();
      wait_cycles(offsets[i]);
      strobe();
      wait_cycles(PERIOD - 2);
    end
    for (int stage = STAGE_TAKEN; stage <= STAGE_POLAR; stage++) begin
      for (int i = 0; i < 2; i++) begin
        strobe();
        while (sym_stage[cur] != stage) begin
          wait_cycles(1);
        end
        wait_cycles($urandom_range(0, 20));
        strobe();
        wait_cycles(PERIOD - 2);
      end
    end
    for (int i = 0; i < 2; i++) begin
      strobe();
      strobe_at_polar = 1'b1;
      wait_cycles(PERIOD - 2);
    end
    for (int i = 0; i < 30; i++) begin
      strobe();
      wait_cycles($urandom_range(0, PERIOD + 200));
    end
    strobe();
    wait_cycles(PERIOD - 2);
    periods(2);
    $display("sequencer_tb: early strobes done, %0d overruns, aborts by stage %p", count_overrun, count_abort_stage);

    // Missing strobe: the finished symbol waits for the next one
    wait_cycles(PERIOD);
    periods(3);

    // Underrun while the framer is stopped
    framer_on = 1'b0;
    periods(4);
    if (count_underrun < 2) fail("no underrun with the framer stopped");
    framer_on = 1'b1;
    periods(2);

    // ITERATIONS above the limit, then written in the middle of a symbol
    iterations = 8'd200;
    periods(2);
    check_iter_stats("limit");
    if (last_iter_count != ITER_MAX) fail("ITERATIONS not saturated");
    strobe();
    wait_cycles(300);
    iterations = 8'd2;
    wait_cycles(PERIOD - 302);
    periods(1);
    check_iter_stats("written mid-symbol");
    iterations = 8'd0;
    periods(3);
    check_iter_stats("no iterations");

    // clear_stats
    iterations = 8'd3;
    periods(1);
    @(negedge clk);
    clear_stats = 1'b1;
    @(negedge clk);
    clear_stats = 1'b0;
    iter_max = 0;
    if (iter_cycles != 16'd0) fail("clear_stats");
    periods(2);
    check_iter_stats("after clear");

    // Run cleared mid-symbol: the symbol finishes, the sequencer goes idle and the symbol is still streamed
    strobe();
    wait_cycles(200);
    ctrl_run = 1'b0;
    wait_cycles(PERIOD - 2);
    if (!idle) fail("not idle after the symbol finished");
    periods(3);
    if (!idle) fail("not idle with run cleared");

    // Random strobe spacing, framer speed and run
    ctrl_run = 1'b1;
    for (int i = 0; i < 40; i++) begin
      fill_delay = $urandom_range(50, 20000);
      iterations = 8'($urandom_range(0, 12));
      ctrl_run = ($urandom_range(0, 5) != 0);
      strobe();
      wait_cycles($urandom_range(0, 2 * PERIOD));
    end

    $display("sequencer_tb: %0d symbols, %0d finished, %0d streams, %0d overruns, %0d underruns, %0d trailing polar passes",
             sym_count, count_finished, count_streams, count_overrun, count_underrun, count_trail);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
