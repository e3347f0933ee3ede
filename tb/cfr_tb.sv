// Self-checking top-level testbench of cfr_top
`timescale 1ns/1ps

module cfr_tb;

  // Register map
  localparam int ADDR_ID          = 'h00;
  localparam int ADDR_CTRL        = 'h04;
  localparam int ADDR_STATUS      = 'h08;
  localparam int ADDR_ITERATIONS  = 'h0C;
  localparam int ADDR_ITER_MAX    = 'h10;
  localparam int ADDR_ITER_COUNT  = 'h14;
  localparam int ADDR_ITER_CYCLES = 'h18;
  localparam int ADDR_CLIP_PEAK   = 'h1C;
  localparam int ADDR_CLIP_FLOOR  = 'h20;
  localparam int ADDR_PHASE_LIMIT = 'h24;
  localparam int ADDR_PHASE_STEPS = 'h28;
  localparam int ADDR_TABLE_ADDR  = 'h2C;
  localparam int ADDR_TABLE_DATA  = 'h30;
  localparam int ADDR_CONFIG      = 'h34;
  localparam logic [31:0] ID_VALUE = 32'h43465231;

  // Vector cases
  localparam int CASE_WORKLOAD    = 0;
  localparam int CASE_SHORT       = 1;
  localparam int CASE_NONE        = 2;
  localparam int CASE_SATURATE    = 3;
  localparam int CASE_FLOOR       = 4;
  localparam int CASE_ABORT_LOAD  = 5;
  localparam int CASE_ABORT_STAGE = 6;
  localparam int CASES            = 7;
  localparam int CASE_POINTS      = 3 * 256;
  localparam int CASE_SAMPLES     = 3 * 2048;

  // Stream and schedule
  localparam longint PERIOD  = 691200;
  localparam int STREAM      = 2160;
  localparam int PREFIX      = 112;
  localparam int SPACING     = 320;
  localparam int LEAD        = 64;
  localparam int MAX_SYMBOLS = 256;
  localparam real RESET_NS   = 80.0;
  localparam real REG_PERIOD = 20.0;
  localparam real REG_START  = 3.1;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        frm_valid = 1'b0;
  logic        frm_ready;
  logic [31:0] frm_data = '0;
  logic        frm_last = 1'b0;
  logic        sym_strobe = 1'b0;
  logic        mod_valid;
  logic [15:0] mod_env;
  logic [15:0] mod_phase;
  logic        mod_first;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:2]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_err;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  cfr_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .frm_valid  (frm_valid),
    .frm_ready  (frm_ready),
    .frm_data   (frm_data),
    .frm_last   (frm_last),
    .sym_strobe (sym_strobe),
    .mod_valid  (mod_valid),
    .mod_env    (mod_env),
    .mod_phase  (mod_phase),
    .mod_first  (mod_first),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reset state seen by the checkers
  logic   core_armed = 1'b0;
  logic   reg_armed = 1'b0;
  int     core_settle = 0;
  int     reg_settle = 0;
  int     core_reset_count = 0;
  int     reg_reset_count = 0;
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  realtime reg_reset_time = -1.0e6;
  realtime reg_release_time = -1.0e6;

  cfr_tb_protocol protocol (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_armed (core_armed),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_armed  (reg_armed),
    .frm_ready  (frm_ready),
    .mod_valid  (mod_valid),
    .mod_env    (mod_env),
    .mod_phase  (mod_phase),
    .mod_first  (mod_first),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata)
  );

  // Clocks
  real    core_period = 8.398;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.398;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts 3.1 ns late, so no edge of it ever meets a core_clk rising edge.
  initial begin
    #(REG_START);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Both resets fall before the first clock edge, so the asynchronous clears act from a random start
  initial begin
    #0.5;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // Reporting
  int    failures = 0;
  string test_name = "";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopping after %0d failed checks", failures);
      $fatal(1, "too many failed checks");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // Vectors
  logic [31:0] twiddle_vector [512];
  logic [3:0]  class_vector [256];
  logic [31:0] point_vector [CASES * CASE_POINTS];
  logic [31:0] expected_vector [CASES * CASE_SAMPLES];
  logic [31:0] config_line [5];
  int          case_iterations [CASES];
  int          case_peak [CASES];
  int          case_floor [CASES];
  int          case_phase_limit [CASES];
  int          case_symbols [CASES];
  logic [31:0] case_steps [CASES * 3];

  function automatic string case_name(int case_id);
    case (case_id)
      CASE_WORKLOAD:   return "workload";
      CASE_SHORT:      return "short";
      CASE_NONE:       return "none";
      CASE_SATURATE:   return "saturate";
      CASE_FLOOR:      return "floor";
      CASE_ABORT_LOAD: return "abort_load";
      default:         return "abort_stage";
    endcase
  endfunction

  task automatic load_vectors();
    string cases = "tests/cases/";
    string folder;
    void'($value$plusargs("cases=%s", cases));
    for (int i = 0; i < CASES * CASE_POINTS; i++) point_vector[i] = '0;
    for (int i = 0; i < CASES * CASE_SAMPLES; i++) expected_vector[i] = '0;
    for (int i = 0; i < CASES * 3; i++) case_steps[i] = '0;
    $readmemh({cases, "twiddle.hex"}, twiddle_vector);
    $readmemh({cases, "classes.hex"}, class_vector);
    for (int c = 0; c < CASES; c++) begin
      folder = {cases, case_name(c), "/"};
      for (int i = 0; i < 5; i++) config_line[i] = '0;
      $readmemh({folder, "config.hex"}, config_line);
      case_iterations[c] = int'(config_line[0]);
      case_peak[c] = int'(config_line[1]);
      case_floor[c] = int'(config_line[2]);
      case_phase_limit[c] = int'(config_line[3]);
      case_symbols[c] = int'(config_line[4]);
      if (case_symbols[c] < 1 || case_symbols[c] > 3) begin
        fail($sformatf("%sconfig.hex gives %0d symbols", folder, case_symbols[c]));
        case_symbols[c] = 0;
      end
      $readmemh({folder, "points.hex"}, point_vector, c * CASE_POINTS, c * CASE_POINTS + 256 * case_symbols[c] - 1);
      $readmemh({folder, "expected.hex"}, expected_vector, c * CASE_SAMPLES, c * CASE_SAMPLES + 2048 * case_symbols[c] - 1);
      $readmemh({folder, "steps.hex"}, case_steps, c * 3, c * 3 + case_symbols[c] - 1);
    end
    if (twiddle_vector[0] !== 32'h7FFF0000) fail({cases, "twiddle.hex: entry 0 is not {0x7FFF, 0}"});
  endtask

  function automatic logic [31:0] point_of(int case_id, int index, int tone);
    return point_vector[case_id * CASE_POINTS + index * 256 + tone];
  endfunction

  function automatic logic [31:0] expected_of(int case_id, int index, int sample);
    return expected_vector[case_id * CASE_SAMPLES + index * 2048 + sample];
  endfunction

  function automatic logic [31:0] table_vector(int entry);
    if (entry < 512) return twiddle_vector[entry];
    return {30'd0, class_vector[entry - 512][1:0]};
  endfunction

  // ---------------------------------------------------------------------
  // Reference state of the block, kept from what crosses the ports
  // ---------------------------------------------------------------------

  // Register values
  bit          model_run = 1'b0;
  int          model_iterations = 64;
  int          model_clip_peak = 'hFFFF;
  int          model_clip_floor = 0;
  int          model_phase_limit = 'h2000;
  int          model_table_addr = 0;
  bit          model_table_addr_known = 1'b1;
  bit          model_port_lock = 1'b0;
  int          iter_max = 0;
  bit          iter_max_known = 1'b0;
  int          clip_lanes = 0;
  bit          clip_lanes_known = 1'b0;
  bit          expect_overrun = 1'b0;
  bit          expect_underrun = 1'b0;
  bit          expect_frame_err = 1'b0;
  int          model_iter_count = 0;

  // Table contents: 0 unknown, 1 known value, 2 class reset to unused (reads 0 or 3)
  logic [31:0] table_value [768];
  int          table_state [768];

  // Symbols that completed in the tone store
  int          symbol_case [MAX_SYMBOLS];
  int          symbol_index [MAX_SYMBOLS];
  int          symbol_count = 0;

  // Loader
  bit          loader_drop = 1'b1;
  int          loader_count = 0;
  logic [31:0] loader_points [256];
  int          waiting [$];
  int          quiet_cycles = 0;
  longint      stall_cycles = 0;
  int          stall_windows = 0;
  bit          stalled = 1'b0;
  int          short_frames = 0;
  int          long_frames = 0;

  // Sequencer and output stage
  int          computing = -1;
  longint      computing_start = 0;
  bit          computing_throttled = 1'b0;
  int          computing_iterations = 0;
  bit          computing_checkable = 1'b0;
  int          ready_symbol = -1;
  bit          ready_checkable = 1'b0;
  int          stream_symbol = -1;
  bit          stream_checkable = 1'b0;
  longint      stream_start = 0;
  int          cut_symbol [$];
  bit          cut_checkable [$];
  longint      cut_start [$];
  longint      cut_until [$];
  longint      last_strobe = 0;
  int          strobes_seen = 0;
  int          streamed [$];
  int          started [$];
  int          overruns = 0;
  int          underruns = 0;
  longint      samples_checked = 0;
  int          cut_samples = 0;
  logic [15:0] previous_phase = '0;

  // Phase steps
  longint      steps_count = 0;
  longint      steps_before_sample = 0;
  longint      last_sample_cycle = -1000;
  longint      last_sample_any = -1000;
  int          steps_slack = 0;
  bit          clear_race = 1'b0;

  // STATUS.phase_alarm: 0 clear, 1 set, 2 either, after a write of 1 that met a step
  int          alarm_value = 0;
  int          alarm_before_step = 0;
  longint      alarm_step_cycle = -1000;

  // Core cycles at which the current transfer's request rose and its reg_ack was seen
  longint      transfer_request_cycle = 0;
  longint      transfer_ack_cycle = 0;

  // Register writes in flight that the sequencer reads at a strobe
  int          config_pending = 0;

  function automatic bit tables_valid();
    for (int entry = 0; entry < 768; entry++)
      if (table_state[entry] != 1 || table_value[entry] !== table_vector(entry)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int effective_iterations(int value);
    return ((value & 255) < iter_max) ? (value & 255) : iter_max;
  endfunction

  // Expected data exists only for the iterations, bounds and tables of the symbol's own case.
  function automatic bit symbol_checkable(int symbol, int iterations, output string reason);
    int case_id;
    reason = "";
    case_id = symbol_case[symbol];
    if (case_id < 0) begin
      reason = "its points match no vector symbol";
      return 1'b0;
    end
    if (iterations != effective_iterations(case_iterations[case_id])) begin
      reason = $sformatf("it runs %0d iterations, its case %0d", iterations, effective_iterations(case_iterations[case_id]));
      return 1'b0;
    end
    if (iterations > 0 && (model_clip_peak != case_peak[case_id] || model_clip_floor != case_floor[case_id])) begin
      reason = "the clip bounds are not its case's";
      return 1'b0;
    end
    if (!tables_valid()) begin
      reason = "the tables are not loaded";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void model_core_reset();
    model_run = 1'b0;
    model_iterations = 64;
    model_clip_peak = 'hFFFF;
    model_clip_floor = 0;
    model_phase_limit = 'h2000;
    model_table_addr = 0;
    model_table_addr_known = 1'b1;
    expect_overrun = 1'b0;
    expect_underrun = 1'b0;
    expect_frame_err = 1'b0;
    model_iter_count = 0;
    for (int entry = 0; entry < 512; entry++) table_state[entry] = 0;
    for (int entry = 512; entry < 768; entry++) table_state[entry] = 2;
    loader_drop = 1'b1;
    loader_count = 0;
    waiting.delete();
    quiet_cycles = 0;
    computing = -1;
    ready_symbol = -1;
    stream_symbol = -1;
    cut_symbol.delete();
    cut_checkable.delete();
    cut_start.delete();
    cut_until.delete();
    last_strobe = cycle;
    steps_count = 0;
    steps_before_sample = 0;
    steps_slack = 0;
    alarm_value = 0;
    alarm_before_step = 0;
    alarm_step_cycle = -1000;
  endfunction

  initial begin
    for (int entry = 0; entry < 768; entry++) begin
      table_value[entry] = '0;
      table_state[entry] = (entry < 512) ? 0 : 2;
    end
  end

  // Core reset bookkeeping
  always @(negedge core_rst_n) begin
    core_reset_count++;
    core_reset_time = $realtime;
    model_core_reset();
  end

  always @(posedge core_rst_n) core_release_time = $realtime;

  // Outputs cleared at once by a core reset
  // A fall within 0.5 ns of a clock edge is not judged. On the elaborated netlist of the mutant
  // check, the simulator has been seen to clear the reset synchronizer only at the next core_clk
  // edge when the fall came in the same time step as a reg_clk edge.
  realtime core_edge_time = -100.0;
  realtime reg_edge_time = -100.0;
  int      reset_checks = 0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge reg_clk or negedge reg_clk) reg_edge_time = $realtime;

  always @(negedge core_rst_n) begin
    realtime fall;
    bit      clear;
    fall = $realtime;
    clear = core_armed && fall - core_edge_time >= 0.5 && fall - reg_edge_time >= 0.5;
    #0.5;
    if (clear && !core_rst_n && core_edge_time < fall && reg_edge_time < fall) begin
      reset_checks++;
      if (frm_ready !== 1'b0 || mod_valid !== 1'b0 || mod_first !== 1'b0 || mod_env !== '0 || mod_phase !== '0)
        fail($sformatf("outputs not cleared 0.5 ns into a core reset: frm_ready %b, mod_valid %b, mod_first %b, env %04h, phase %04h",
                       frm_ready, mod_valid, mod_first, mod_env, mod_phase));
    end
  end

  // Delay from now to a time at least 1 ns from every edge of both clocks, within this core_clk cycle
  function automatic real clear_of_edges();
    real delay, phase;
    for (delay = 1.0; delay < core_period - 1.5; delay += 0.25) begin
      phase = $realtime + delay - REG_START;
      phase = phase - REG_PERIOD / 2.0 * $floor(phase / (REG_PERIOD / 2.0));
      if (phase >= 1.0 && phase <= REG_PERIOD / 2.0 - 1.0) return delay;
    end
    return 1.0;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_settle <= 0;
    else if (core_settle < 1000) core_settle <= core_settle + 1;
  end

  always @(posedge core_clk) if (core_rst_n && core_settle >= 4) core_armed <= 1'b1;

  // Register-port reset bookkeeping
  always @(negedge reg_rst_n) begin
    reg_reset_count++;
    reg_reset_time = $realtime;
    model_port_lock = 1'b1;
  end

  always @(posedge reg_rst_n) reg_release_time = $realtime;

  // The port's copy of the core's reset state, as the handshake sees it at a reg_clk edge: 2 low for
  // certain, 1 possibly low, 0 up. The copy falls at the second or third edge after the pin falls and
  // rises at the fourth or fifth after the pin rises, and the handshake acts on it one edge later and
  // at the edge where it rises. An edge in the same time step as the pin is counted either way.
  // While the port's own reset holds it, and for two edges after that reset releases, the copy shows
  // the core up, so no refusal is certain there.
  localparam real EDGE_SLACK = 0.01;

  function automatic realtime pin_rise_or_now(realtime fall, realtime rise);
    return (rise >= fall) ? rise : $realtime;
  endfunction

  function automatic int core_copy_low(realtime edge_time);
    realtime since_fall, since_rise, since_port_rise;
    since_fall = edge_time - core_reset_time;
    since_rise = edge_time - pin_rise_or_now(core_reset_time, core_release_time);
    since_port_rise = edge_time - pin_rise_or_now(reg_reset_time, reg_release_time);
    if (since_fall < 2.0 * REG_PERIOD - EDGE_SLACK || since_rise > 5.0 * REG_PERIOD + EDGE_SLACK) return 0;
    if (since_fall > 3.0 * REG_PERIOD + EDGE_SLACK && since_rise < 4.0 * REG_PERIOD - EDGE_SLACK &&
        (edge_time < reg_reset_time || since_port_rise > 5.0 * REG_PERIOD + EDGE_SLACK)) return 2;
    return 1;
  endfunction

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) reg_settle <= 0;
    else if (reg_settle < 1000) reg_settle <= reg_settle + 1;
  end

  always @(posedge reg_clk) if (reg_rst_n && reg_settle >= 4 && core_armed) reg_armed <= 1'b1;

  // Loader: what the spectrum loader must make of the accepted points
  function automatic int identify_symbol();
    int symbol;
    bit same;
    symbol = symbol_count;
    if (symbol_count < MAX_SYMBOLS - 1) symbol_count++;
    symbol_case[symbol] = -1;
    symbol_index[symbol] = -1;
    for (int c = 0; c < CASES; c++) begin
      for (int s = 0; s < case_symbols[c]; s++) begin
        same = 1'b1;
        for (int tone = 0; tone < 256 && same; tone++)
          if (loader_points[tone] !== point_of(c, s, tone)) same = 1'b0;
        if (same && symbol_case[symbol] < 0) begin
          symbol_case[symbol] = c;
          symbol_index[symbol] = s;
        end
      end
    end
    return symbol;
  endfunction

  function automatic string symbol_name(int symbol);
    if (symbol < 0) return "none";
    if (symbol_case[symbol] < 0) return $sformatf("#%0d (unknown points)", symbol);
    return $sformatf("#%0d (%s %0d)", symbol, case_name(symbol_case[symbol]), symbol_index[symbol]);
  endfunction

  function automatic void loader_point(logic [31:0] data, logic last);
    int symbol;
    quiet_cycles = 0;
    if (waiting.size() >= 2) fail("the loader accepted a point while both tone halves were full");
    if (loader_drop) begin
      if (last) begin
        loader_drop = 1'b0;
        loader_count = 0;
      end
      return;
    end
    loader_points[loader_count] = data;
    loader_count++;
    if (last) begin
      if (loader_count == 256) begin
        symbol = identify_symbol();
        waiting.push_back(symbol);
      end else begin
        expect_frame_err = 1'b1;
        short_frames++;
      end
      loader_count = 0;
    end else if (loader_count == 256) begin
      expect_frame_err = 1'b1;
      long_frames++;
      loader_drop = 1'b1;
      loader_count = 0;
    end
  endfunction

  // Sequencer: is the symbol in work ready at a strobe E cycles after its own?
  // 1 ready, 0 not ready, 2 too close to call from the specification's bounds.
  function automatic int ready_verdict(longint elapsed, int iterations, bit throttled);
    longint low;
    longint high;
    low = 5500 + 7000 * longint'(iterations);
    high = 6500 + 9000 * longint'(iterations);
    if (elapsed >= PERIOD) return 1;
    if (throttled) begin
      if (low < 655000) low = 655000;
      if (high < 656000) high = 656000;
    end
    if (elapsed >= high) return 1;
    if (elapsed < low) return 0;
    return 2;
  endfunction

  function automatic void model_strobe();
    int verdict;
    string reason;
    quiet_cycles = 0;
    strobes_seen++;
    if (core_settle < 4) fail("test: strobe while the core is in reset");
    if (config_pending > 0) fail("test: strobe while a configuration write is in flight");
    if (computing >= 0) begin
      verdict = ready_verdict(cycle - computing_start, computing_iterations, computing_throttled);
      if (verdict == 2) fail($sformatf("test: strobe %0d cycles after the start leaves symbol %s undetermined",
                                       cycle - computing_start, symbol_name(computing)));
      if (verdict == 1) begin
        ready_symbol = computing;
        ready_checkable = computing_checkable;
        model_iter_count = computing_iterations;
      end else begin
        expect_overrun = 1'b1;
        overruns++;
      end
      computing = -1;
    end
    // The running stream still sends the samples due in the next two cycles
    if (stream_symbol >= 0) begin
      cut_symbol.push_back(stream_symbol);
      cut_checkable.push_back(stream_checkable);
      cut_start.push_back(stream_start);
      cut_until.push_back(cycle + 2);
    end

    if (ready_symbol >= 0) begin
      stream_symbol = ready_symbol;
      stream_checkable = ready_checkable;
      stream_start = cycle;
      streamed.push_back(ready_symbol);
      if (!ready_checkable) fail($sformatf("test: symbol %s is streamed but has no expected data", symbol_name(ready_symbol)));
      ready_symbol = -1;
    end else begin
      stream_symbol = -1;
    end
    if (model_run) begin
      if (waiting.size() > 0) begin
        computing = waiting.pop_front();
        computing_start = cycle;
        computing_throttled = stream_symbol >= 0;
        computing_iterations = effective_iterations(model_iterations);
        computing_checkable = symbol_checkable(computing, computing_iterations, reason);
        started.push_back(computing);
        if (!computing_checkable) note($sformatf("symbol %s starts without expected data: %s", symbol_name(computing), reason));
      end else begin
        expect_underrun = 1'b1;
        underruns++;
      end
    end
    last_strobe = cycle;
  endfunction

  // STATUS bits with uncertain timing: 0, 1, or 2 for either
  function automatic int idle_state();
    if (!model_run && computing < 0) return (cycle - last_strobe > 400) ? 1 : 2;
    if (computing >= 0 && cycle - computing_start >= 10 && cycle - computing_start < 5000) return 0;
    return 2;
  endfunction

  function automatic int streaming_state();
    longint elapsed;
    if (stream_symbol < 0) return (cycle - last_strobe > 400) ? 0 : 2;
    elapsed = cycle - stream_start;
    if (elapsed < 400) return 2;
    if (elapsed < 690500) return 1;
    if (elapsed < 691400) return 2;
    return 0;
  endfunction

  // ITER_COUNT changes when a symbol becomes ready, which the model learns only at the next strobe
  function automatic int iter_count_state(output int value);
    int verdict;
    value = model_iter_count;
    if (computing < 0) return 1;
    verdict = ready_verdict(cycle - computing_start, computing_iterations, computing_throttled);
    if (verdict == 0) return 1;
    if (verdict == 1) begin
      value = computing_iterations;
      return 1;
    end
    return 0;
  endfunction

  // A step reaches STATUS.phase_alarm a few cycles after its sample leaves the block
  function automatic int alarm_state();
    if (cycle - alarm_step_cycle < 8 && alarm_before_step != 1) return 2;
    return alarm_value;
  endfunction

  // Read value and known bits of a register now
  function automatic void register_expectation(int address, output logic [31:0] value, output logic [31:0] mask);
    int state;
    int count;
    value = '0;
    mask = '1;
    case (address)
      ADDR_ID:          value = ID_VALUE;
      ADDR_CTRL:        value = {31'd0, model_run};
      ADDR_STATUS: begin
        value = {26'd0, 1'b0, 1'b0, expect_frame_err, expect_underrun, expect_overrun, 1'b0};
        value[5] = waiting.size() > 0;
        state = idle_state();
        if (state == 2) mask[0] = 1'b0;
        else value[0] = state[0];
        state = streaming_state();
        if (state == 2) mask[4] = 1'b0;
        else value[4] = state[0];
        state = alarm_state();
        if (state == 2) mask[6] = 1'b0;
        else value[6] = state[0];
      end
      ADDR_ITERATIONS:  value = model_iterations;
      ADDR_ITER_MAX: begin
        value = iter_max;
        if (!iter_max_known) mask = 32'hFFFF_FF00;
      end
      ADDR_ITER_COUNT: begin
        if (iter_count_state(count)) value = count;
        else mask = 32'hFFFF_FF00;
      end
      ADDR_ITER_CYCLES: mask = 32'hFFFF_0000;
      ADDR_CLIP_PEAK:   value = model_clip_peak;
      ADDR_CLIP_FLOOR:  value = model_clip_floor;
      ADDR_PHASE_LIMIT: value = model_phase_limit;
      ADDR_PHASE_STEPS: mask = '0;
      ADDR_TABLE_ADDR: begin
        value = model_table_addr;
        if (!model_table_addr_known) mask = 32'hFFFF_FC00;
      end
      ADDR_TABLE_DATA: begin
        if (!model_table_addr_known || model_table_addr >= 768 || table_state[model_table_addr] == 0) mask = '0;
        else if (table_state[model_table_addr] == 2) mask = 32'hFFFF_FFFC;
        else value = table_value[model_table_addr];
        if (model_table_addr_known && model_table_addr >= 512 && model_table_addr < 768) mask[31:2] = '1;
      end
      ADDR_CONFIG: begin
        value = {24'd0, 4'd1, 4'(clip_lanes)};
        if (!clip_lanes_known) mask = 32'hFFFF_FFF0;
      end
      default:          mask = '0;
    endcase
  endfunction

  // Outcome of an access now: 0 accepted, 1 refused, 2 either
  function automatic int expected_error(bit write, int address);
    int state;
    case (address)
      ADDR_ID, ADDR_ITER_MAX, ADDR_ITER_COUNT, ADDR_ITER_CYCLES, ADDR_PHASE_STEPS, ADDR_CONFIG:
        return write ? 1 : 0;
      ADDR_CTRL, ADDR_STATUS, ADDR_ITERATIONS, ADDR_CLIP_PEAK, ADDR_CLIP_FLOOR, ADDR_PHASE_LIMIT, ADDR_TABLE_ADDR:
        return 0;
      ADDR_TABLE_DATA: begin
        if (model_run) return 1;
        if (!model_table_addr_known) return 2;
        if (model_table_addr >= 768) return 1;
        if (write && model_port_lock) return 1;
        state = idle_state();
        if (state == 0) return 1;
        if (state == 2) return 2;
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  function automatic bit is_config(int address);
    return address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_ITERATIONS ||
           address == ADDR_CLIP_PEAK || address == ADDR_CLIP_FLOOR || address == ADDR_PHASE_LIMIT;
  endfunction

  // Apply an accepted write
  function automatic void model_write(int address, logic [31:0] data);
    case (address)
      ADDR_CTRL: begin
        model_run = data[0];
        if (data[1]) begin
          if (clear_race) steps_slack = 1;
          else if (cycle - last_sample_any < 40) fail("test: clear_steps written while a sample was due");
          steps_count = 0;
          steps_before_sample = 0;
        end
      end
      ADDR_STATUS: begin
        if (data[1]) expect_overrun = 1'b0;
        if (data[2]) expect_underrun = 1'b0;
        if (data[3]) expect_frame_err = 1'b0;

        // A step sampled after reg_ack came after the clear. One from a few cycles before the request
        // on may have come before it or with it.
        if (data[6]) begin
          if (alarm_step_cycle >= transfer_ack_cycle) alarm_value = 1;
          else if (alarm_step_cycle >= transfer_request_cycle - 8) alarm_value = 2;
          else alarm_value = 0;
        end
      end
      ADDR_ITERATIONS:  model_iterations = data[7:0];
      ADDR_CLIP_PEAK: begin
        if (computing >= 0) fail("test: CLIP_PEAK written during a symbol");
        model_clip_peak = data[15:0];
      end
      ADDR_CLIP_FLOOR: begin
        if (computing >= 0) fail("test: CLIP_FLOOR written during a symbol");
        model_clip_floor = data[15:0];
      end
      ADDR_PHASE_LIMIT: begin
        if (stream_symbol >= 0) fail("test: PHASE_LIMIT written during a stream");
        model_phase_limit = data[15:0];
      end
      ADDR_TABLE_ADDR: begin
        model_table_addr = data[9:0];
        model_table_addr_known = 1'b1;
        model_port_lock = 1'b0;
      end
      ADDR_TABLE_DATA: begin
        if (!model_table_addr_known) fail("test: TABLE_DATA written with TABLE_ADDR unknown");
        else begin
          if (model_table_addr < 512) table_value[model_table_addr] = data;
          else table_value[model_table_addr] = {30'd0, data[1:0]};
          table_state[model_table_addr] = 1;
          model_table_addr++;
        end
      end
      default: ;
    endcase
  endfunction

  // Lowest PHASE_STEPS value that the core may hold now; a step is allowed a few cycles to land
  function automatic longint steps_lower_bound();
    return (cycle - last_sample_cycle < 64) ? steps_before_sample : steps_count;
  endfunction

  // ---------------------------------------------------------------------
  // Core-side monitor
  // ---------------------------------------------------------------------

  // Stream position due at this edge for a stream started at the strobe at cycle start, else -1
  function automatic int slot_position(longint start);
    longint offset;
    if (cycle <= start) return -1;
    offset = cycle - start - LEAD;
    if (offset < 0 || offset % SPACING != 0 || offset / SPACING >= STREAM) return -1;
    return int'(offset / SPACING);
  endfunction

  function automatic void check_output();
    bit     due;
    bit     checkable;
    int     symbol;
    int     position;
    int     cut_position;
    int     sample;
    longint start;
    longint cut_at;
    int     difference;
    logic [15:0] phase_step;
    logic [31:0] expected;

    // Cut streams whose last two cycles have passed
    while (cut_until.size() > 0 && cut_until[0] < cycle) begin
      void'(cut_symbol.pop_front());
      void'(cut_checkable.pop_front());
      void'(cut_start.pop_front());
      void'(cut_until.pop_front());
    end

    // Sample due now from the running stream or from one that a strobe has just cut
    position = -1;
    symbol = stream_symbol;
    checkable = stream_checkable;
    start = stream_start;
    cut_at = -1;
    if (stream_symbol >= 0) position = slot_position(stream_start);
    for (int n = 0; n < cut_symbol.size() && position < 0; n++) begin
      cut_position = slot_position(cut_start[n]);
      if (cut_position >= 0) begin
        position = cut_position;
        symbol = cut_symbol[n];
        checkable = cut_checkable[n];
        start = cut_start[n];
        cut_at = cut_until[n] - 2;
      end
    end
    due = position >= 0;

    if (mod_valid !== due) begin
      if (due && cut_at >= 0)
        fail($sformatf("mod_valid low at stream position %0d of symbol %s, due %0d cycles after the strobe at cycle %0d that cut it",
                       position, symbol_name(symbol), cycle - cut_at, cut_at));
      else if (due) fail($sformatf("mod_valid low at stream position %0d of symbol %s (strobe at cycle %0d)",
                                   position, symbol_name(symbol), start));
      else if (stream_symbol < 0) fail($sformatf("mod_valid high while the output is muted since the strobe at cycle %0d",
                                                 last_strobe));
      else fail($sformatf("mod_valid high outside the sample slots of symbol %s (strobe at cycle %0d)",
                          symbol_name(stream_symbol), stream_start));
      return;
    end
    if (!due) return;

    last_sample_any = cycle;
    if (cut_at >= 0) cut_samples++;
    sample = (position < PREFIX) ? 1936 + position : position - PREFIX;
    if (checkable) begin
      expected = expected_of(symbol_case[symbol], symbol_index[symbol], sample);
      if ({mod_env, mod_phase} !== expected)
        fail($sformatf("symbol %s stream position %0d (sample %0d): env %04h phase %04h, expected env %04h phase %04h",
                       symbol_name(symbol), position, sample, mod_env, mod_phase, expected[31:16], expected[15:0]));
    end
    if (mod_first !== (position == 0))
      fail($sformatf("mod_first is %b at stream position %0d", mod_first, position));
    if (position > 0) begin
      phase_step = mod_phase - previous_phase;
      difference = int'(phase_step);
      if (difference >= 32768) difference -= 65536;
      if (difference < 0) difference = -difference;
      steps_before_sample = steps_count;
      last_sample_cycle = cycle;
      if (difference > model_phase_limit) begin
        steps_count++;
        alarm_before_step = alarm_value;
        alarm_value = 1;
        alarm_step_cycle = cycle;
      end
    end
    previous_phase = mod_phase;
    samples_checked++;
  endfunction

  function automatic void check_loader();
    if (!core_rst_n) return;
    if (frm_valid && frm_ready) loader_point(frm_data, frm_last);
    if (frm_valid && !frm_ready) begin
      stall_cycles++;
      if (!stalled) stall_windows++;
      stalled = 1'b1;
    end else begin
      stalled = 1'b0;
    end
    if (core_settle < 4) return;
    if (loader_drop && quiet_cycles >= 4 && frm_ready !== 1'b1)
      fail("frm_ready low while the loader drops points");
    if (!loader_drop && computing < 0 && waiting.size() < 2 && quiet_cycles >= 16 && cycle - last_strobe >= 16 &&
        frm_ready !== 1'b1)
      fail("frm_ready low with a free tone half and no symbol in work");
  endfunction

  always @(posedge core_clk) begin
    if (core_armed) begin
      check_output();
      check_loader();
      if (sym_strobe === 1'b1 && core_rst_n) model_strobe();
    end
    if (quiet_cycles < 1000000) quiet_cycles++;
  end

  // Port trace with +ready_trace: strobes, frm_ready edges and modulator samples, by the edge that
  // sees them, so that two products' runs can be compared line by line
  bit   ready_trace = 1'b0;
  logic ready_seen = 1'b0;

  initial ready_trace = $test$plusargs("ready_trace");

  always @(posedge core_clk) begin
    if (ready_trace) begin
      if (sym_strobe === 1'b1) $display("STROBE %0d", cycle);
      if (frm_ready !== ready_seen) $display("READY %0d %b", cycle, frm_ready);
      ready_seen = frm_ready;
      if (mod_valid === 1'b1) $display("MOD %0d %04h %04h %b", cycle, mod_env, mod_phase, mod_first);
    end
  end

  // frm_ready edges, by the edge that sees them
  longint ready_falls [$];
  longint ready_rises [$];
  logic   ready_level = 1'b0;

  always @(posedge core_clk) begin
    if (core_armed && frm_ready !== ready_level) begin
      if (frm_ready === 1'b1) ready_rises.push_back(cycle);
      else ready_falls.push_back(cycle);
      ready_level = frm_ready;
    end
  end

  // ---------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------

  // Symbol strobe at listed edges
  longint strobe_edges [$];

  always @(posedge core_clk) begin
    if (strobe_edges.size() > 0 && strobe_edges[0] <= cycle) begin
      fail($sformatf("test: strobe edge %0d scheduled in the past", strobe_edges[0]));
      void'(strobe_edges.pop_front());
    end
    if (strobe_edges.size() > 0 && strobe_edges[0] == cycle + 1) begin
      sym_strobe <= 1'b1;
      void'(strobe_edges.pop_front());
    end else begin
      sym_strobe <= 1'b0;
    end
  end

  task automatic strobe_at(longint target);
    if (target <= cycle + 1) fail($sformatf("test: strobe edge %0d is too soon", target));
    strobe_edges.push_back(target);
  endtask

  // Framer
  logic [31:0] frame_data [$];
  bit          frame_last [$];
  int          frame_gap_percent = 0;
  int          frame_burst = 0;
  int          frame_burst_gap = 0;
  int          burst_left = 0;
  int          burst_idle = 0;
  longint      points_sent = 0;

  always @(posedge core_clk) begin
    bit offer;
    if (frm_valid && frm_ready) begin
      void'(frame_data.pop_front());
      void'(frame_last.pop_front());
      points_sent++;
      if (burst_left > 0) begin
        burst_left--;
        if (burst_left == 0) burst_idle = frame_burst_gap;
      end
    end
    offer = frame_data.size() > 0;
    if (frame_burst > 0 && offer) begin
      if (burst_idle > 0) begin
        burst_idle--;
        offer = 1'b0;
      end else if (burst_left == 0) begin
        burst_left = frame_burst;
      end
    end
    if (offer && frame_gap_percent > 0 && ($urandom % 100) < frame_gap_percent) offer = 1'b0;
    if (offer) begin
      frm_valid <= 1'b1;
      frm_data <= frame_data[0];
      frm_last <= frame_last[0];
    end else begin
      frm_valid <= 1'b0;
      frm_data <= $urandom;
      frm_last <= $urandom % 2;
    end
  end

  task automatic frame_point(logic [31:0] data, bit last);
    frame_data.push_back(data);
    frame_last.push_back(last);
  endtask

  task automatic frame_sync();
    frame_point($urandom, 1'b1);
  endtask

  task automatic frame_symbol(int case_id, int index);
    for (int tone = 0; tone < 256; tone++) frame_point(point_of(case_id, index, tone), tone == 255);
  endtask

  // A frame of count points from a vector symbol, with frm_last on its final point
  task automatic frame_partial(int case_id, int index, int count);
    for (int n = 0; n < count; n++) frame_point(point_of(case_id, index, n % 256), n == count - 1);
  endtask

  task automatic frame_flush(int limit);
    int waited;
    waited = 0;
    while (frame_data.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (frame_data.size() > 0) fail($sformatf("framer still holds %0d points after %0d cycles", frame_data.size(), limit));
  endtask

  // ---------------------------------------------------------------------
  // Register port requester
  // ---------------------------------------------------------------------

  // Settling after a reset
  // The port forwards from eight cycles after its copy of the core reset rises, at the fourth edge
  // after the pin at the earliest, and after its own synchronizer releases, at the second edge after
  // reg_rst_n. A forwarded request is answered no sooner than the quickest answer seen in a settled
  // port, less one edge for the phase of core_clk. A register-port reset that overlaps a core reset
  // can hide the copy's fall, so only the port's own bound is used then.
  realtime shortest_answer = 1.0e6;
  realtime settle_margin = 1.0e6;
  int      refusals_in_doubt = 0;

  function automatic void check_settled(int address, realtime first_edge, realtime answer_edge);
    realtime core_rise, port_rise, forward, earliest;
    core_rise = pin_rise_or_now(core_reset_time, core_release_time);
    port_rise = pin_rise_or_now(reg_reset_time, reg_release_time);
    forward = port_rise + 9.0 * REG_PERIOD;
    if (reg_reset_time > core_rise + 5.0 * REG_PERIOD || port_rise + 5.0 * REG_PERIOD < core_reset_time) begin
      if (answer_edge > core_reset_time + 3.0 * REG_PERIOD + EDGE_SLACK && core_rise + 11.0 * REG_PERIOD > forward)
        forward = core_rise + 11.0 * REG_PERIOD;
    end
    if (first_edge > forward + 40.0 * REG_PERIOD) begin
      if (answer_edge - first_edge < shortest_answer) shortest_answer = answer_edge - first_edge;
      return;
    end
    if (shortest_answer > 1.0e5) return;
    earliest = forward + shortest_answer - REG_PERIOD;
    if (answer_edge - earliest < settle_margin) settle_margin = answer_edge - earliest;
    if (answer_edge < earliest - EDGE_SLACK)
      fail($sformatf("access to %02h answered %0.1f ns after the reset ended, before the port could settle",
                     address, answer_edge - (forward - 9.0 * REG_PERIOD)));
  endfunction

  event    request_raised;
  int      transfers = 0;
  int      release_delay = 0;
  realtime longest_transfer = 0.0;

  // One four-phase transfer. It is judged here against the reference state; cut is set when a
  // register-port reset ends it, and the caller then decides what to check.
  task automatic perform_transfer(input bit write, input int address, input logic [31:0] data,
                                  output logic [31:0] read_data, output bit error, output bit cut);
    logic [31:0] value_request, mask_request, value_ack, mask_ack, mask;
    int          error_request, error_ack;
    longint      steps_low, steps_high;
    int          core_resets;
    bit          core_low_at_request, pending_config;
    realtime     started_at, seen_at, first_edge, answer_edge;
    int          copy_low;
    int          guard;

    read_data = '0;
    error = 1'b0;
    cut = 1'b0;

    // Outputs are sampled and inputs driven at falling edges, which reads the same in every simulator
    @(negedge reg_clk);
    guard = 0;
    while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++guard > 2000) begin
        fail("reg_ack never fell before a new request");
        $fatal(1, "register port hangs");
      end
    end

    // Request
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address[7:2];
    reg_wdata = data;
    started_at = $realtime;
    transfer_request_cycle = cycle;
    core_resets = core_reset_count;
    core_low_at_request = !core_rst_n;
    error_request = expected_error(write, address);
    register_expectation(address, value_request, mask_request);
    steps_low = steps_lower_bound();
    pending_config = write && is_config(address);
    if (pending_config) config_pending++;
    -> request_raised;

    // Acknowledge
    guard = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        cut = 1'b1;
        if (pending_config) config_pending--;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++guard > 2000) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (address %02h)", guard, address));
        $fatal(1, "register port hangs");
      end
    end
    seen_at = $realtime;
    transfer_ack_cycle = cycle;
    read_data = reg_rdata;
    error = reg_err;
    error_ack = expected_error(write, address);
    register_expectation(address, value_ack, mask_ack);
    steps_high = steps_count;

    // A slow requester: the answer must hold still for as long as reg_req stays high
    for (int hold = 0; hold < release_delay && reg_rst_n === 1'b1; hold++) begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n === 1'b1 && (reg_ack !== 1'b1 || reg_err !== error || reg_rdata !== read_data))
        fail($sformatf("answer to %02h changed while reg_req was held: reg_ack %b, reg_err %b, reg_rdata %08h",
                       address, reg_ack, reg_err, reg_rdata));
    end
    reg_req = 1'b0;

    // Release
    guard = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) break;
      if (reg_ack === 1'b0) break;
      if (++guard > 2000) begin
        fail("reg_ack stays high after reg_req fell");
        $fatal(1, "register port hangs");
      end
    end
    transfers++;
    if (seen_at - started_at > longest_transfer) longest_transfer = seen_at - started_at;
    if (pending_config) config_pending--;

    // Edges at which the port held the request, from the first that sampled it to the answer
    first_edge = started_at + REG_PERIOD / 2.0;
    answer_edge = seen_at - REG_PERIOD / 2.0;
    copy_low = 0;
    for (realtime held = first_edge; held < answer_edge + REG_PERIOD / 2.0; held += REG_PERIOD)
      if (core_copy_low(held) > copy_low) copy_low = core_copy_low(held);

    // A request raised in a core reset, or held while the port's copy of it is low, must be refused
    if (core_low_at_request || copy_low == 2) begin
      if (!error) fail($sformatf("access to %02h met a core reset and ended without reg_err", address));
      return;
    end

    // A request waits until the port has settled after either reset
    if (!error) check_settled(address, first_edge, answer_edge);

    // A core reset just after the answer: either outcome, but the answer must be right
    if (core_reset_count != core_resets) begin
      if (!error && !write && address != ADDR_PHASE_STEPS && address != ADDR_STATUS &&
          ((read_data ^ value_request) & mask_request) != 0)
        fail($sformatf("read of %02h answered across a core reset: %08h, expected %08h", address, read_data, value_request));
      return;
    end

    // The port's copy of a core reset may still be low
    if (error && copy_low == 1) begin
      refusals_in_doubt++;
      return;
    end

    if (error_request == error_ack && error_request != 2 && error != error_request[0])
      fail($sformatf("%s of %02h ended %s, expected %s", write ? "write" : "read", address,
                     error ? "with reg_err" : "without reg_err", error_request[0] ? "reg_err" : "no error"));
    if (error) return;

    if (write) begin
      model_write(address, data);
    end else if (address == ADDR_PHASE_STEPS) begin
      if (longint'(read_data) < steps_low || longint'(read_data) > steps_high + steps_slack)
        fail($sformatf("PHASE_STEPS reads %0d, expected %0d to %0d", read_data, steps_low, steps_high + steps_slack));
    end else begin
      mask = mask_request & mask_ack & ~(value_request ^ value_ack);
      if (((read_data ^ value_request) & mask) != 0)
        fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, read_data,
                       value_request & mask, mask));
      if (address == ADDR_TABLE_DATA && model_table_addr_known && model_table_addr >= 512 &&
          model_table_addr < 768 && table_state[model_table_addr] == 2 && read_data[1:0] != 2'd0 &&
          read_data[1:0] != 2'd3)
        fail($sformatf("tone class %0d reads %0d after a core reset, expected unused", model_table_addr - 512, read_data[1:0]));
    end
  endtask


  // Transfers are posted to one requester process. Verilator copies a timed task into every
  // caller, so keeping the handshake in a single process keeps the build small.
  bit          posted_write [$];
  int          posted_address [$];
  logic [31:0] posted_data [$];
  int          posted_count = 0;
  int          served_count = 0;
  logic [31:0] served_data = '0;
  bit          served_error = 1'b0;
  bit          served_cut = 1'b0;
  event        request_posted;
  event        request_served;

  initial begin : requester
    bit          write;
    int          address;
    logic [31:0] data, read_data;
    bit          error, cut;
    forever begin
      while (posted_address.size() == 0) @(request_posted);
      write = posted_write.pop_front();
      address = posted_address.pop_front();
      data = posted_data.pop_front();
      perform_transfer(write, address, data, read_data, error, cut);
      served_data = read_data;
      served_error = error;
      served_cut = cut;
      served_count++;
      -> request_served;
    end
  end

  task automatic reg_transfer(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit cut);
    int ticket;
    posted_write.push_back(write);
    posted_address.push_back(address);
    posted_data.push_back(data);
    ticket = ++posted_count;
    -> request_posted;
    while (served_count < ticket) @(request_served);
    read_data = served_data;
    error = served_error;
    cut = served_cut;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] read_data;
    bit error, cut;
    reg_transfer(1'b1, address, data, read_data, error, cut);
    if (error || cut) fail($sformatf("write of %08h to %02h refused", data, address));
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit error, cut;
    reg_transfer(1'b0, address, '0, data, error, cut);
    if (error || cut) fail($sformatf("read of %02h %s", address, cut ? "cut by a register-port reset" : "refused"));
  endtask

  task automatic reg_expect(int address, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("register %02h reads %08h, expected %08h", address, data, value));
  endtask

  task automatic reg_refused(bit write, int address, logic [31:0] data);
    logic [31:0] read_data;
    bit error, cut;
    reg_transfer(write, address, data, read_data, error, cut);
    if (!error) fail($sformatf("%s of %02h accepted, expected reg_err", write ? "write" : "read", address));
  endtask

  // Repeated while the port's copy of a core reset refuses it. perform_transfer judges each refusal
  // against that copy, and the copy is low for at most five edges after the pin, so four tries do.
  int after_reset_refusals [4];

  task automatic reg_after_reset(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    bit error, cut;
    int refused;
    for (refused = 0; refused < 4; refused++) begin
      reg_transfer(write, address, data, read_data, error, cut);
      if (!error && !cut) break;
    end
    if (refused == 4) fail($sformatf("%s of %02h refused four times after a core reset", write ? "write" : "read", address));
    else after_reset_refusals[refused]++;
  endtask

  task automatic reg_expect_after_reset(int address, logic [31:0] value);
    logic [31:0] data;
    reg_after_reset(1'b0, address, '0, data);
    if (data !== value) fail($sformatf("register %02h reads %08h, expected %08h", address, data, value));
  endtask

  // ---------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------

  task automatic wait_cycles(longint count);
    wait_until(cycle + count);
  endtask

  task automatic wait_until(longint target);
    if (target > cycle + 8) #((target - cycle - 4) * core_period);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_waiting(int count, int limit);
    int waited;
    waited = 0;
    while (waiting.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waiting.size() < count) fail($sformatf("%0d full tone halves expected, %0d after %0d cycles", count, waiting.size(), limit));
  endtask

  // Both resets from power-up, then the identity and the constants
  task automatic bring_up();
    logic [31:0] value;
    #(RESET_NS + 23.0);
    reg_rst_n = 1'b1;
    #(37.0);
    core_rst_n = 1'b1;
    wait_reg_cycles(6);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_read(ADDR_ITER_MAX, value);
    iter_max = value[7:0];
    iter_max_known = 1'b1;
    if (value[31:8] != 0 || iter_max < 64) fail($sformatf("ITER_MAX reads %08h, expected 64 to 255", value));
    reg_read(ADDR_CONFIG, value);
    clip_lanes = value[3:0];
    clip_lanes_known = 1'b1;
    if (value[31:8] != 0 || value[7:4] != 4'd1 || clip_lanes < 1 || clip_lanes > 2)
      fail($sformatf("CONFIG reads %08h, expected metal revision 1 and 1 or 2 lanes", value));
  endtask

  task automatic load_tables();
    reg_write(ADDR_TABLE_ADDR, 0);
    for (int entry = 0; entry < 768; entry++) reg_write(ADDR_TABLE_DATA, table_vector(entry));
  endtask

  task automatic read_tables(int first, int last);
    logic [31:0] value;
    for (int entry = first; entry <= last; entry++) begin
      reg_write(ADDR_TABLE_ADDR, entry);
      reg_read(ADDR_TABLE_DATA, value);
      if (value !== table_vector(entry)) fail($sformatf("table entry %0d reads %08h, expected %08h", entry, value, table_vector(entry)));
    end
  endtask

  task automatic configure(int case_id);
    reg_write(ADDR_ITERATIONS, case_iterations[case_id]);
    reg_write(ADDR_CLIP_PEAK, case_peak[case_id]);
    reg_write(ADDR_CLIP_FLOOR, case_floor[case_id]);
    reg_write(ADDR_PHASE_LIMIT, case_phase_limit[case_id]);
  endtask

  task automatic expect_streamed(int position, int case_id, int index);
    if (streamed.size() <= position) fail($sformatf("only %0d symbols streamed, expected %s %0d as number %0d",
                                                    streamed.size(), case_name(case_id), index, position + 1));
    else if (symbol_case[streamed[position]] != case_id || symbol_index[streamed[position]] != index)
      fail($sformatf("stream %0d carried %s, expected %s %0d", position + 1, symbol_name(streamed[position]),
                     case_name(case_id), index));
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'hE);
  endtask

  // ---------------------------------------------------------------------
  // Reset injection
  // ---------------------------------------------------------------------

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // Which resets a handshake meets
  localparam int HIT_PORT = 1;
  localparam int HIT_CORE = 2;
  localparam int HIT_BOTH = 3;
  localparam int HIT_CORE_THEN_PORT = 4;
  localparam int HIT_PORT_THEN_CORE = 5;

  task automatic pulse_resets(int kind);
    case (kind)
      HIT_PORT: pulse_reg_reset(RESET_NS);
      HIT_CORE: pulse_core_reset(RESET_NS);
      HIT_BOTH: fork
        pulse_reg_reset(RESET_NS);
        pulse_core_reset(RESET_NS);
      join
      HIT_CORE_THEN_PORT: fork
        pulse_core_reset(RESET_NS);
        begin #(31.0); pulse_reg_reset(RESET_NS); end
      join
      default: fork
        pulse_reg_reset(RESET_NS);
        begin #(43.0); pulse_core_reset(RESET_NS); end
      join
    endcase
  endtask

  // A transfer with resets asserted offset ns after its request rises
  task automatic transfer_with_reset(bit write, int address, logic [31:0] data, real offset, int kind,
                                     output logic [31:0] read_data, output bit error, output bit cut);
    logic [31:0] result;
    bit          refused, dropped;
    fork
      reg_transfer(write, address, data, result, refused, dropped);
      begin
        @(request_raised);
        #(offset);
        pulse_resets(kind);
      end
    join
    read_data = result;
    error = refused;
    cut = dropped;
  endtask

  // ---------------------------------------------------------------------
  // Transfers aimed at a phase step
  // ---------------------------------------------------------------------

  // The block samples reg_req at a reg_clk rising edge, and all it does with the request follows from
  // the core edges after that one. A request is therefore named by the first core edge after the
  // rising edge that sampled it, in the stream checker's cycle labels, and its offset from a step is
  // the number of cycles from that edge to the one at which the checker sees the step's sample.
  realtime reg_rise_time = 0.0;
  longint  request_sample_cycle = -1;
  bit      request_seen = 1'b0;

  always @(posedge reg_clk) begin
    reg_rise_time = $realtime;
    if (reg_req === 1'b1 && !request_seen) request_sample_cycle = cycle;
    request_seen = reg_req === 1'b1;
  end

  function automatic logic [15:0] stream_phase(int position);
    int sample;
    logic [31:0] word;
    sample = (position < PREFIX) ? 1936 + position : position - PREFIX;
    word = expected_of(symbol_case[stream_symbol], symbol_index[stream_symbol], sample);
    return word[15:0];
  endfunction

  function automatic int phase_distance(logic [15:0] from, logic [15:0] to);
    logic [15:0] step;
    int size;
    step = to - from;
    size = int'(step);
    return (size >= 32768) ? 65536 - size : size;
  endfunction

  // A step over PHASE_LIMIT at a position of the running stream, from the vectors
  function automatic bit step_ahead(int position);
    if (stream_symbol < 0 || position < 1 || position >= STREAM) return 1'b0;
    return phase_distance(stream_phase(position - 1), stream_phase(position)) > model_phase_limit;
  endfunction

  function automatic int next_step(int position);
    while (position < STREAM && !step_ahead(position)) position++;
    return position;
  endfunction

  // Label of the first core edge after time t; -1 within 0.4 ps of a core edge, where it is unsafe to
  // call. Only valid between core edges.
  function automatic longint edge_after(realtime t);
    real span, rest;
    longint edges;
    span = t - core_edge_time;
    edges = longint'($floor(span / core_period));
    rest = span - real'(edges) * core_period;
    if (rest < 0.0004 || core_period - rest < 0.0004) return -1;
    return cycle + edges;
  endfunction

  // The first reg_clk rising edge from earliest on whose next core edge lies offset cycles ahead of a
  // step of the running stream; rise is 0 if none comes within 4,000 reg_clk cycles
  task automatic find_aim(int offset, realtime earliest, output realtime rise, output longint step_cycle);
    realtime at;
    longint next_edge, from_start;
    @(negedge core_clk);
    rise = 0.0;
    step_cycle = -1;
    if (earliest < $realtime + REG_PERIOD) earliest = $realtime + REG_PERIOD;
    at = reg_rise_time + REG_PERIOD;
    while (at < earliest) at += REG_PERIOD;
    for (int n = 0; n < 4000; n++) begin
      next_edge = edge_after(at);
      from_start = next_edge + offset - stream_start - LEAD;
      if (next_edge >= 0 && from_start > 0 && from_start % SPACING == 0 && step_ahead(int'(from_start / SPACING))) begin
        rise = at;
        step_cycle = next_edge + offset;
        return;
      end
      at += REG_PERIOD;
    end
  endtask

  // The request rises at the falling edge ahead of rise, and the bench checks that it was sampled
  // ahead of the core edge aimed at
  task automatic aimed_transfer(bit write, int address, logic [31:0] data, realtime rise, longint aimed_edge,
                                output logic [31:0] read_data);
    bit error, cut;
    if (rise == 0.0 || $realtime > rise - 0.8 * REG_PERIOD) fail("test: no time left to aim a request");
    else #(rise - 0.75 * REG_PERIOD - $realtime);
    reg_transfer(write, address, data, read_data, error, cut);
    if (error || cut) fail($sformatf("aimed %s of %02h refused", write ? "write" : "read", address));
    if (request_sample_cycle != aimed_edge)
      fail($sformatf("test: request sampled ahead of core edge %0d, aimed at %0d", request_sample_cycle, aimed_edge));
  endtask

  function automatic string offset_name(int offset, int same);
    string side;
    int distance;
    if (offset == same) return "in";
    side = "after";
    distance = same - offset;
    if (offset > same) begin
      side = "ahead of";
      distance = offset - same;
    end
    if (distance == 1) return {"1 cycle ", side};
    return $sformatf("%0d cycles %s", distance, side);
  endfunction

  // PHASE_STEPS read at an offset from a step: counted or not
  task automatic race_read(int offset, output bit counted);
    realtime rise;
    longint step_cycle;
    logic [31:0] value;
    string outcome;
    find_aim(offset, 0.0, rise, step_cycle);
    aimed_transfer(1'b0, ADDR_PHASE_STEPS, '0, rise, step_cycle - offset, value);
    if (cycle <= step_cycle) wait_until(step_cycle + 1);
    if (alarm_step_cycle != step_cycle) fail($sformatf("test: the step aimed at in cycle %0d was not the last one seen", step_cycle));
    counted = longint'(value) == steps_count;
    if (!counted && longint'(value) != steps_count - 1)
      fail($sformatf("PHASE_STEPS reads %0d around a step, expected %0d or %0d", value, steps_count - 1, steps_count));
    outcome = "missed";
    if (counted) outcome = "counted";
    note($sformatf("PHASE_STEPS read at offset %0d from a step: %s", offset, outcome));
  endtask

  // Write of 1 to STATUS[6] at an offset from a step, same being the offset of a read served in the
  // step's cycle
  task automatic race_alarm_clear(int offset, int same, bit expected);
    realtime rise;
    longint step_cycle;
    logic [31:0] value;
    find_aim(offset, 0.0, rise, step_cycle);
    aimed_transfer(1'b1, ADDR_STATUS, 32'h40, rise, step_cycle - offset, value);
    reg_read(ADDR_STATUS, value);
    if (alarm_step_cycle != step_cycle) fail($sformatf("test: another step came after the one aimed at in cycle %0d", step_cycle));
    if (value[6] !== expected)
      fail($sformatf("STATUS.phase_alarm reads %b after a write of 1 served %s the cycle of a step, expected %b",
                     value[6], offset_name(offset, same), expected));
    note($sformatf("write of 1 to STATUS[6] served %s the cycle of a step: STATUS.phase_alarm %b", offset_name(offset, same),
                   value[6]));
    alarm_value = expected;
    alarm_before_step = expected;
  endtask

  // clear_steps at an offset from a step, with the alarm cleared after the step before it: count is
  // what PHASE_STEPS then holds, 0 if the clear won
  task automatic race_steps_clear(int offset, int same, output int count);
    realtime rise;
    longint step_cycle, previous;
    logic [31:0] value;
    find_aim(offset, $realtime + 400 * core_period, rise, step_cycle);
    previous = step_cycle - SPACING + 10;
    if (previous > cycle) wait_until(previous);
    reg_write(ADDR_STATUS, 32'h40);
    if (alarm_state() != 0) fail("test: STATUS.phase_alarm not known to be clear ahead of the step aimed at");
    clear_race = 1'b1;
    aimed_transfer(1'b1, ADDR_CTRL, {30'd0, 1'b1, model_run}, rise, step_cycle - offset, value);
    clear_race = 1'b0;
    reg_read(ADDR_PHASE_STEPS, value);
    count = int'(value);
    steps_count = value;
    steps_before_sample = value;
    steps_slack = 0;
    reg_read(ADDR_STATUS, value);
    if (alarm_step_cycle != step_cycle) fail($sformatf("test: another step came after the one aimed at in cycle %0d", step_cycle));
    if (value[6] !== 1'b1)
      fail($sformatf("STATUS.phase_alarm reads 0 after a step that met a clear_steps served %s the cycle of a read",
                     offset_name(offset, same)));
    note($sformatf("clear_steps served %s the cycle of a step: PHASE_STEPS %0d, STATUS.phase_alarm %b",
                   offset_name(offset, same), count, value[6]));
  endtask

  // A read may carry any write data, which must change nothing
  task automatic expect_alarm(bit expected, string where, logic [31:0] noise = '0);
    logic [31:0] value;
    bit error, cut;
    reg_transfer(1'b0, ADDR_STATUS, noise, value, error, cut);
    if (error || cut) fail("read of STATUS refused");
    else if (value[6] !== expected) fail($sformatf("STATUS.phase_alarm reads %b %s, expected %b", value[6], where, expected));
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Sustained workload: three strobes a period apart, A streamed whole and B's prefix
  task automatic test_workload();
    longint first;
    logic [31:0] value;
    int iterations_a, iterations_b, cycles;
    bring_up();
    load_tables();
    configure(CASE_WORKLOAD);
    reg_write(ADDR_CTRL, 1);
    frame_sync();
    frame_symbol(CASE_WORKLOAD, 0);
    frame_symbol(CASE_WORKLOAD, 1);
    wait_waiting(2, 4000);

    first = cycle + 100;
    strobe_at(first);
    strobe_at(first + PERIOD);
    strobe_at(first + 2 * PERIOD);

    // A became ready in the first period
    wait_until(first + PERIOD + 200);
    reg_read(ADDR_ITER_COUNT, value);
    iterations_a = value;
    reg_read(ADDR_STATUS, value);
    if (value[4] !== 1'b1) fail("STATUS.streaming low while A is streamed");

    // A streamed whole
    wait_until(first + 2 * PERIOD - 150);
    reg_read(ADDR_PHASE_STEPS, value);
    note($sformatf("A streamed, PHASE_STEPS %0d", value));
    if (steps_count != case_steps[CASE_WORKLOAD * 3]) fail($sformatf("test: %0d phase steps counted in A's stream, the model gives %0d",
                                                                    steps_count, case_steps[CASE_WORKLOAD * 3]));

    // B's prefix
    wait_until(first + 2 * PERIOD + LEAD + SPACING * PREFIX + 20);
    reg_read(ADDR_ITER_COUNT, value);
    iterations_b = value;
    reg_read(ADDR_ITER_CYCLES, value);
    cycles = value;
    reg_read(ADDR_PHASE_STEPS, value);
    reg_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1) fail("STATUS.underrun not set at the third strobe with no symbol waiting");
    if (value[1] !== 1'b0) fail("STATUS.overrun set in the workload");

    expect_streamed(0, CASE_WORKLOAD, 0);
    expect_streamed(1, CASE_WORKLOAD, 1);
    if (streamed.size() != 2) fail($sformatf("%0d streams, expected 2", streamed.size()));
    if (iterations_a != 64 || iterations_b != 64)
      fail($sformatf("ITER_COUNT reads %0d and %0d, expected 64", iterations_a, iterations_b));
    if (cycles == 0) fail("ITER_CYCLES reads 0 after 128 iterations");
    if (longint'(iter_max) * cycles > PERIOD - 520 - 3126 - 1937 - 50)
      fail($sformatf("ITER_MAX %0d does not fit iterations of %0d cycles in a period", iter_max, cycles));
    $display("FIGURE iteration_cycles %0d", cycles);
    $display("FIGURE iterations %0d", iterations_a);
    $display("FIGURE clip_lanes %0d", clip_lanes);
  endtask

  // Register file and table loader
  task automatic test_registers();
    logic [31:0] value;
    int address;
    int writable [6];
    logic [31:0] width [6];
    logic [31:0] reset_value [6];
    int read_only [6];
    bring_up();

    // Reset values
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_ITERATIONS, 64);
    reg_expect(ADDR_ITER_COUNT, 0);
    reg_expect(ADDR_ITER_CYCLES, 0);
    reg_expect(ADDR_CLIP_PEAK, 32'hFFFF);
    reg_expect(ADDR_CLIP_FLOOR, 0);
    reg_expect(ADDR_PHASE_LIMIT, 32'h2000);
    reg_expect(ADDR_PHASE_STEPS, 0);
    reg_expect(ADDR_TABLE_ADDR, 0);

    // Read-write registers and their widths
    writable = '{ADDR_CTRL, ADDR_ITERATIONS, ADDR_CLIP_PEAK, ADDR_CLIP_FLOOR, ADDR_PHASE_LIMIT, ADDR_TABLE_ADDR};
    width = '{32'h1, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h3FF};
    reset_value = '{32'h0, 32'd64, 32'hFFFF, 32'h0, 32'h2000, 32'h0};
    for (int n = 0; n < 6; n++) begin
      reg_write(writable[n], 32'hFFFF_FFFF);
      reg_expect(writable[n], width[n]);
      reg_write(writable[n], 32'h5A5A_A5A5);
      reg_expect(writable[n], 32'h5A5A_A5A5 & width[n]);
      reg_write(writable[n], 32'h0);
      reg_expect(writable[n], 32'h0);
      reg_write(writable[n], reset_value[n]);
    end
    reg_write(ADDR_ITERATIONS, 255);
    reg_expect(ADDR_ITERATIONS, 255);
    reg_write(ADDR_ITERATIONS, 64);

    // Read-only registers refuse writes and keep their value. The requester holds reg_req one to
    // three cycles after reg_ack in this part and the next.
    read_only = '{ADDR_ID, ADDR_ITER_MAX, ADDR_ITER_COUNT, ADDR_ITER_CYCLES, ADDR_PHASE_STEPS, ADDR_CONFIG};
    for (int n = 0; n < 6; n++) begin
      release_delay = 1 + n % 3;
      reg_refused(1'b1, read_only[n], 32'hFFFF_FFFF);
      reg_refused(1'b1, read_only[n], 32'h0);
      reg_read(read_only[n], value);
    end

    // Unmapped addresses
    for (address = 'h38; address <= 'hFC; address += 4) begin
      release_delay = 1 + address / 4 % 3;
      reg_refused(1'b0, address, '0);
      reg_refused(1'b1, address, 32'hFFFF_FFFF);
    end
    for (address = 0; address <= 'h2C; address += 4) begin
      release_delay = 1 + address / 4 % 3;
      reg_read(address, value);
    end
    reg_read(ADDR_CONFIG, value);
    release_delay = 0;

    // STATUS: writes of zeros and ones change no read-only bit
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1);
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1);

    // STATUS.frame_err is sticky and cleared by writing 1
    frame_sync();
    frame_partial(CASE_NONE, 0, 3);
    frame_flush(200);
    wait_cycles(10);
    reg_expect(ADDR_STATUS, 32'h9);
    reg_write(ADDR_STATUS, 32'h6);
    reg_expect(ADDR_STATUS, 32'h9);
    reg_write(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'h1);

    // STATUS.symbol_waiting follows a full tone half
    frame_symbol(CASE_NONE, 0);
    frame_flush(600);
    wait_cycles(10);
    reg_expect(ADDR_STATUS, 32'h21);

    // Auto-incrementing table writes across both tables and past the end
    reg_write(ADDR_TABLE_ADDR, 0);
    for (int entry = 0; entry < 512; entry++) reg_write(ADDR_TABLE_DATA, twiddle_vector[entry]);
    reg_expect(ADDR_TABLE_ADDR, 512);
    for (int entry = 0; entry < 256; entry++)
      reg_write(ADDR_TABLE_DATA, {$urandom} << 2 | class_vector[entry][1:0]);
    reg_expect(ADDR_TABLE_ADDR, 768);
    reg_refused(1'b1, ADDR_TABLE_DATA, 32'h1);
    reg_refused(1'b0, ADDR_TABLE_DATA, '0);
    reg_expect(ADDR_TABLE_ADDR, 768);
    reg_write(ADDR_TABLE_ADDR, 1023);
    reg_refused(1'b0, ADDR_TABLE_DATA, '0);
    reg_refused(1'b1, ADDR_TABLE_DATA, '0);
    reg_write(ADDR_TABLE_ADDR, 32'h0000_0405);
    reg_expect(ADDR_TABLE_ADDR, 5);

    // Reads do not increment
    reg_expect(ADDR_TABLE_DATA, twiddle_vector[5]);
    reg_expect(ADDR_TABLE_DATA, twiddle_vector[5]);
    reg_expect(ADDR_TABLE_ADDR, 5);

    // Every entry reads back
    read_tables(0, 767);

    // Class code 3 reads back as written
    reg_write(ADDR_TABLE_ADDR, 512 + 77);
    reg_write(ADDR_TABLE_DATA, 32'hFFFF_FFFF);
    reg_write(ADDR_TABLE_ADDR, 512 + 77);
    reg_expect(ADDR_TABLE_DATA, 32'h3);
    reg_write(ADDR_TABLE_DATA, class_vector[77]);
    reg_expect(ADDR_TABLE_ADDR, 512 + 78);

    // Tables refuse every access while CTRL.run is 1
    reg_write(ADDR_CTRL, 1);
    reg_write(ADDR_TABLE_ADDR, 9);
    reg_refused(1'b1, ADDR_TABLE_DATA, 32'h1234_5678);
    reg_refused(1'b0, ADDR_TABLE_DATA, '0);
    reg_expect(ADDR_TABLE_ADDR, 9);
    reg_write(ADDR_CTRL, 0);
    wait_reg_cycles(30);
    reg_expect(ADDR_TABLE_DATA, twiddle_vector[9]);
    reg_write(ADDR_TABLE_DATA, twiddle_vector[9]);
    reg_expect(ADDR_TABLE_ADDR, 10);
    read_tables(8, 10);

    // Control bits that read 0
    reg_write(ADDR_CTRL, 32'h6);
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_PHASE_STEPS, 0);
    reg_expect(ADDR_ITER_CYCLES, 0);
  endtask

  // Resets alone, together and in either order, in each cycle of a table-write handshake
  task automatic test_resets();
    logic [31:0] value, read_data;
    bit error, cut;
    int next, entry, kind, steps, checks;
    real offset, span, step;
    logic [31:0] old_value [768];

    // Power-up: both resets at their minimum length, released 29 ns apart
    #(RESET_NS);
    reg_rst_n = 1'b1;
    #(29.0);
    core_rst_n = 1'b1;
    wait_reg_cycles(6);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_read(ADDR_ITER_MAX, value);
    iter_max = value[7:0];
    iter_max_known = 1'b1;
    reg_read(ADDR_CONFIG, value);
    clip_lanes = value[3:0];
    clip_lanes_known = 1'b1;
    reg_expect(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_TABLE_ADDR, 0);

    // Length of one handshake sets the sweep
    reg_write(ADDR_TABLE_ADDR, 0);
    span = longest_transfer + 3.0 * REG_PERIOD;
    step = 6.1;
    steps = int'(span / step) + 1;
    note($sformatf("handshake takes %0.1f ns, sweeping %0d offsets", longest_transfer, steps));

    // Old contents, so that a lost or repeated write shows
    for (entry = 0; entry < 768; entry++) begin
      old_value[entry] = (entry < 512) ? ~twiddle_vector[entry] : {30'd0, ~class_vector[entry - 512][1:0]};
      reg_write(ADDR_TABLE_DATA, old_value[entry]);
    end
    reg_write(ADDR_TABLE_ADDR, 0);

    // Register-port reset alone, in each cycle of a TABLE_DATA write
    next = 0;
    for (int n = 0; n < steps && next < 760; n++) begin
      reg_write(ADDR_TABLE_DATA, table_vector(next));
      next++;
      offset = n * step;
      transfer_with_reset(1'b1, ADDR_TABLE_DATA, table_vector(next), offset, HIT_PORT, read_data, error, cut);
      if (!cut && !error) next++;
      if (!cut && error) fail("TABLE_DATA write refused before the register-port reset");

      // A reset between the table write and reg_ack: the repeat from the first cycle after it is
      // refused until TABLE_ADDR is written, and the entry is written at most once
      reg_refused(1'b1, ADDR_TABLE_DATA, table_vector(next));
      model_table_addr_known = 1'b0;
      reg_read(ADDR_TABLE_ADDR, value);
      if (cut) begin
        if (value != next && value != next + 1)
          fail($sformatf("TABLE_ADDR reads %0d after a cut write to entry %0d", value, next));
      end else if (value != next) begin
        fail($sformatf("TABLE_ADDR reads %0d, expected %0d", value, next));
      end

      // The cut write either reached entry next or changed nothing
      model_table_addr = next;
      model_table_addr_known = 1'b1;
      if (value == next + 1) begin
        table_value[next] = table_vector(next);
        table_state[next] = 1;
      end else begin
        table_value[next] = old_value[next];
        table_state[next] = 1;
      end
      reg_write(ADDR_TABLE_ADDR, next);
      reg_read(ADDR_TABLE_DATA, read_data);
      if (value == next + 1) next++;
      reg_write(ADDR_TABLE_ADDR, next);
    end
    while (next < 768) begin
      reg_write(ADDR_TABLE_DATA, table_vector(next));
      next++;
    end
    read_tables(0, 767);

    // Register-port reset during reads and between transfers
    for (int n = 0; n < steps; n++) begin
      transfer_with_reset(1'b0, ADDR_CLIP_PEAK, '0, n * step, HIT_PORT, read_data, error, cut);
      if (!cut && (error || read_data != 32'hFFFF)) fail("CLIP_PEAK read before a register-port reset went wrong");
      reg_expect(ADDR_CLIP_PEAK, 32'hFFFF);
    end

    // Core reset alone in each cycle of a TABLE_DATA write: ends with reg_err or was served before,
    // and never runs again after the reset (TABLE_ADDR stays 0)
    for (int n = 0; n < steps; n++) begin
      reg_write(ADDR_TABLE_ADDR, 100 + n);
      reg_write(ADDR_TABLE_DATA, 32'h0BAD_0000 | n);
      reg_write(ADDR_TABLE_DATA, 32'h0BAD_1000 | n);
      transfer_with_reset(1'b1, ADDR_TABLE_DATA, 32'h0BAD_2000 | n, n * step, HIT_CORE, read_data, error, cut);
      if (cut) fail("a core reset dropped the request");

      // From the first cycle after the reset ends: the write meets the port's copy of the reset, the
      // read is repeated until the settled port serves it, and a table write then lands exactly once
      reg_transfer(1'b1, ADDR_CLIP_FLOOR, 32'h0123 + n, read_data, error, cut);
      reg_expect_after_reset(ADDR_CLIP_FLOOR, error ? 0 : 32'h0123 + n);
      reg_write(ADDR_TABLE_DATA, 32'h0BAD_3000 | n);
      reg_expect(ADDR_TABLE_ADDR, 1);
      reg_expect(ADDR_ITERATIONS, 64);
      reg_expect(ADDR_CTRL, 0);
      reg_write(ADDR_TABLE_ADDR, 0);
      reg_expect(ADDR_TABLE_DATA, 32'h0BAD_3000 | n);
    end

    // Core reset just after a read is answered: an answer without reg_err holds the value before the reset
    for (int n = 0; n < steps; n++) begin
      reg_write(ADDR_CLIP_FLOOR, 32'h0A50 + n);
      transfer_with_reset(1'b0, ADDR_CLIP_FLOOR, '0, n * step, HIT_CORE, read_data, error, cut);
      reg_transfer(1'b0, ADDR_CLIP_FLOOR, '0, read_data, error, cut);
      reg_expect_after_reset(ADDR_CLIP_FLOOR, 0);
    end

    // A read raised at each reg_clk edge from the end of a core reset until the port serves again,
    // with the reset ending just after either edge of reg_clk
    for (int delay = 0; delay < 20; delay++) begin
      reg_write(ADDR_CLIP_FLOOR, 32'h0C00 + delay);
      @(negedge reg_clk);
      #((delay % 2) ? 13.0 : 3.0);
      pulse_core_reset(RESET_NS);
      repeat (delay / 2) @(negedge reg_clk);
      reg_expect_after_reset(ADDR_CLIP_FLOOR, 0);
    end

    // Both resets, together and in either order
    for (kind = HIT_BOTH; kind <= HIT_PORT_THEN_CORE; kind++) begin
      for (int n = 0; n < steps; n += (kind == HIT_BOTH) ? 1 : 3) begin
        reg_write(ADDR_TABLE_ADDR, 200 + n);
        reg_write(ADDR_CLIP_PEAK, 32'h0777);
        reg_write(ADDR_TABLE_DATA, 32'h0BAD_0000 | n);
        transfer_with_reset(1'b1, ADDR_TABLE_DATA, 32'h0BAD_1000 | n, n * step, kind, read_data, error, cut);
        reg_refused(1'b1, ADDR_TABLE_DATA, 32'h0BAD_FFFF);
        reg_expect_after_reset(ADDR_TABLE_ADDR, 0);
        reg_expect(ADDR_CLIP_PEAK, 32'hFFFF);
      end
    end

    // The tables after all these resets: the classes read unused, both load and read back
    reg_write(ADDR_TABLE_ADDR, 512);
    for (entry = 512; entry < 768; entry += 37) begin
      reg_write(ADDR_TABLE_ADDR, entry);
      reg_read(ADDR_TABLE_DATA, value);
    end
    load_tables();
    read_tables(0, 767);

    // The block still computes and streams: none 0 after a sync point
    reg_write(ADDR_ITERATIONS, 0);
    reg_write(ADDR_CTRL, 1);
    frame_sync();
    frame_symbol(CASE_NONE, 0);
    wait_waiting(1, 3000);
    strobe_at(cycle + 20);
    strobe_at(cycle + 20 + 10000);
    wait_cycles(10000 + 20 + LEAD + SPACING * 8 + 10);
    expect_streamed(0, CASE_NONE, 0);

    // A core reset in the cycle after a sample clears it at once
    @(posedge mod_valid);
    #(clear_of_edges());
    checks = reset_checks;
    pulse_core_reset(RESET_NS);
    if (reset_checks != checks + 1) fail("test: the core reset after a sample was not judged");
    note($sformatf("%0d core resets judged 0.5 ns after they fell", reset_checks));
    note($sformatf("after resets: %0d refusals in doubt, accesses refused 0 to 3 times %0d %0d %0d %0d",
                   refusals_in_doubt, after_reset_refusals[0], after_reset_refusals[1], after_reset_refusals[2],
                   after_reset_refusals[3]));
    note($sformatf("answers in a settled port from %0.1f ns, answers after a reset %0.1f ns or more past the bound",
                   shortest_answer, settle_margin));
  endtask

  // Framer stream: drops after reset, short and long frames, gaps and stalls, a core reset mid-burst
  task automatic test_framer();
    longint period, first, base;
    logic [31:0] value;
    int gaps;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    period = 34000;
    bring_up();
    load_tables();
    configure(CASE_FLOOR);
    reg_write(ADDR_CTRL, 1);
    frame_gap_percent = gaps;

    // No sync point: the first symbol after reset is dropped, A is the first to land
    frame_symbol(CASE_NONE, 0);
    frame_symbol(CASE_FLOOR, 0);
    wait_waiting(1, 4000);
    frame_flush(1000);
    if (waiting.size() != 1) fail("the first symbol after reset was not dropped");

    // A starts; B1 trickles in over the whole of A's load pass and iterations
    first = cycle + 100;
    strobe_at(first);
    wait_until(first + 2);
    frame_burst = 8;
    frame_burst_gap = 800;
    frame_symbol(CASE_FLOOR, 1);
    strobe_at(first + period);
    wait_until(first + period - 10);
    if (waiting.size() != 1) fail("B1 did not land during A's iterations");
    if (stall_windows < 2) fail($sformatf("only %0d frm_ready stalls during A's load pass and projections", stall_windows));

    // A streamed and B1 starts behind it; two short frames, then B
    frame_burst = 16;
    frame_burst_gap = 300;
    frame_partial(CASE_FLOOR, 0, 100);
    frame_partial(CASE_FLOOR, 0, 1);
    frame_symbol(CASE_FLOOR, 1);
    frame_flush(20000);
    wait_cycles(20);
    reg_read(ADDR_STATUS, value);
    if (value[3] !== 1'b1) fail("STATUS.frame_err not set by a short frame");
    reg_write(ADDR_STATUS, 32'h8);
    strobe_at(first + 2 * period);

    // B1 overrun, B starts; J behind it
    wait_until(first + 2 * period + 2);
    frame_symbol(CASE_FLOOR, 0);
    strobe_at(first + 3 * period);

    // B streamed, J starts behind it; a long frame, then C
    wait_until(first + 3 * period + 2);
    frame_partial(CASE_FLOOR, 1, 266);
    frame_symbol(CASE_FLOOR, 0);
    frame_flush(25000);
    wait_cycles(20);
    reg_read(ADDR_STATUS, value);
    if (value[3] !== 1'b1) fail("STATUS.frame_err not set by a long frame");
    reg_write(ADDR_STATUS, 32'hE);
    strobe_at(first + 4 * period);
    strobe_at(first + 5 * period);

    // C streamed; then a core reset 100 points into D's burst
    wait_until(first + 5 * period + 1000);
    base = points_sent;
    frame_symbol(CASE_FLOOR, 1);
    frame_symbol(CASE_FLOOR, 1);
    while (points_sent < base + 100) @(posedge core_clk);
    #(1.0);
    pulse_core_reset(RESET_NS);
    frame_flush(30000);
    if (waiting.size() != 1) fail("the symbol cut by the core reset was not dropped");

    // Tables and registers again, then E
    frame_burst = 0;
    load_tables();
    configure(CASE_FLOOR);
    reg_write(ADDR_CTRL, 1);
    first = cycle + 100;
    strobe_at(first);
    strobe_at(first + period);
    wait_until(first + period + LEAD + SPACING * 20);

    expect_streamed(0, CASE_FLOOR, 0);
    expect_streamed(1, CASE_FLOOR, 1);
    expect_streamed(2, CASE_FLOOR, 0);
    expect_streamed(3, CASE_FLOOR, 1);
    if (streamed.size() != 4) fail($sformatf("%0d streams, expected 4", streamed.size()));
    if (short_frames != 2 || long_frames != 1) fail("short or long frames not seen");
  endtask

  // Strobe schedule: CTRL.run, overrun, underrun, early and doubled strobes, CTRL.run cleared
  task automatic test_schedule();
    longint fast, slow, at;
    logic [31:0] value, read_data;
    bit error, cut;
    int attempts;
    fast = 8000;
    slow = 26000;
    bring_up();
    load_tables();
    configure(CASE_SHORT);
    frame_gap_percent = 20;
    frame_sync();
    frame_symbol(CASE_SHORT, 0);
    frame_symbol(CASE_SHORT, 1);
    wait_waiting(2, 4000);
    wait_cycles(20);
    if (frm_ready !== 1'b0) fail("frm_ready high with both tone halves full");

    // CTRL.run is 0: a strobe starts nothing and is no underrun
    at = cycle + 50;
    strobe_at(at);
    wait_until(at + 500);
    reg_expect(ADDR_STATUS, 32'h21);

    // First symbol after CTRL.run is set: muted until it is finished
    reg_write(ADDR_CTRL, 1);
    at = cycle + 200;
    strobe_at(at);
    frame_symbol(CASE_SHORT, 2);
    at += slow;
    strobe_at(at);

    // This strobe meets sample 81 of short 0's stream, which still comes out
    at += LEAD + SPACING * 81;
    strobe_at(at);
    wait_until(at + 500);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS.overrun not set by a strobe during a symbol");
    clear_status();

    // ITERATIONS written during short 2, after its first iteration, takes effect at the next strobe
    wait_until(at + 12000);
    reg_write(ADDR_ITERATIONS, 0);
    frame_symbol(CASE_NONE, 0);
    frame_symbol(CASE_NONE, 1);
    at += slow;
    strobe_at(at);
    wait_until(at + 200);
    reg_expect(ADDR_ITER_COUNT, 2);

    // Early strobe, one cycle ahead of sample 24: that sample still comes out, none 0 is overrun
    // behind it and none 1 starts at once
    at += LEAD + SPACING * 24 - 1;
    strobe_at(at);
    wait_until(at + 2);
    frame_symbol(CASE_NONE, 0);
    at += fast;
    strobe_at(at);

    // Doubled strobe: the second cuts the stream it started and overruns what started with it
    strobe_at(at + 1);
    at += 1 + fast;
    strobe_at(at);
    wait_until(at + 500);
    reg_read(ADDR_STATUS, value);
    if (value[2:1] !== 2'b11) fail("STATUS.overrun and underrun not both set after the doubled strobe");
    clear_status();

    // Framer stall: no symbol waits, the period is skipped and nothing streams twice. The last
    // strobe comes two cycles ahead of sample 24 with nothing ready, so sample 24 is the last.
    frame_symbol(CASE_NONE, 1);
    at += fast;
    strobe_at(at);
    at += fast;
    strobe_at(at);
    at += LEAD + SPACING * 24 - 2;
    strobe_at(at);
    wait_until(at + 500);
    reg_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1) fail("STATUS.underrun not set by a strobe with no symbol waiting");
    clear_status();

    // CTRL.run cleared during short 0 and a twiddle write at once: refused until STATUS.idle
    reg_write(ADDR_ITERATIONS, 2);
    frame_symbol(CASE_SHORT, 0);
    at += fast;
    strobe_at(at);
    wait_until(at + 3000);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_TABLE_ADDR, 7);
    attempts = 0;
    forever begin
      reg_transfer(1'b1, ADDR_TABLE_DATA, twiddle_vector[7], read_data, error, cut);
      reg_read(ADDR_STATUS, value);
      if (!error) begin
        if (value[0] !== 1'b1) fail("TABLE_DATA write accepted while STATUS.idle is 0");
        break;
      end
      if (value[0] === 1'b1) begin
        reg_transfer(1'b1, ADDR_TABLE_DATA, twiddle_vector[7], read_data, error, cut);
        if (error) fail("TABLE_DATA write refused with CTRL.run 0 and STATUS.idle 1");
        break;
      end
      if (++attempts > 3000) begin
        fail("STATUS.idle never rose after CTRL.run was cleared");
        break;
      end
    end
    note($sformatf("twiddle writes refused %0d times before STATUS.idle", attempts));
    if (attempts == 0) fail("the twiddle write was accepted at once during a symbol");
    reg_expect(ADDR_TABLE_ADDR, 8);
    read_tables(7, 7);
    at += slow;
    strobe_at(at);

    // Statistics clear while idle
    wait_until(at + 500);
    reg_read(ADDR_ITER_CYCLES, value);
    if (value == 0) fail("ITER_CYCLES reads 0 after iterations");
    reg_write(ADDR_CTRL, 4);
    reg_expect(ADDR_ITER_CYCLES, 0);

    // Register-port reset during a stream: the core side goes on. The strobe that ends the
    // stream comes three cycles ahead of sample 81 with nothing ready, so sample 80 is the last.
    wait_until(at + 10000);
    pulse_reg_reset(RESET_NS);
    reg_refused(1'b1, ADDR_TABLE_DATA, twiddle_vector[8]);
    reg_write(ADDR_TABLE_ADDR, 8);
    reg_expect(ADDR_TABLE_DATA, twiddle_vector[8]);
    at += LEAD + SPACING * 81 - 3;
    strobe_at(at);

    // Phase steps cleared while muted
    wait_until(at + 500);
    reg_read(ADDR_PHASE_STEPS, value);
    note($sformatf("PHASE_STEPS %0d, expected %0d", value, steps_count));
    reg_write(ADDR_CTRL, 2);
    reg_expect(ADDR_PHASE_STEPS, 0);

    // ITERATIONS above ITER_MAX saturates; such a symbol cannot finish in a short period
    reg_write(ADDR_ITERATIONS, 255);
    reg_expect(ADDR_ITERATIONS, 255);
    reg_write(ADDR_CTRL, 1);
    frame_symbol(CASE_SATURATE, 0);
    wait_waiting(1, 4000);
    at = cycle + 100;
    strobe_at(at);
    at += slow;
    strobe_at(at);
    wait_until(at + 500);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS.overrun not set for the saturated symbol");
    if (computing_iterations != iter_max) fail("test: saturated symbol not modelled at ITER_MAX");

    expect_streamed(0, CASE_SHORT, 0);
    expect_streamed(1, CASE_SHORT, 2);
    expect_streamed(2, CASE_NONE, 1);
    expect_streamed(3, CASE_NONE, 1);
    expect_streamed(4, CASE_SHORT, 0);
    if (streamed.size() != 5) fail($sformatf("%0d streams, expected 5", streamed.size()));
    if (cut_samples != 2) fail($sformatf("test: %0d samples due after a strobe, expected 2", cut_samples));
  endtask

  // Strobes that abandon a symbol while its loop reads the tone store: 60 cycles into a load pass, and
  // in the last forward stage of an iteration. The symbols framed after each abort land in both
  // halves, and each stream is compared over its first ABORT_POSITIONS positions.
  localparam int ABORT_POSITIONS = 240;
  localparam int ABORT_AHEAD     = 60;

  task automatic test_abort();
    longint fast, slow, cut, at, measured, aim;
    longint load_fall, load_rise, stage_rise;
    logic [31:0] value;
    int windows;
    fast = 8000;
    slow = 26000;
    cut = LEAD + SPACING * ABORT_POSITIONS + 100;
    bring_up();
    load_tables();
    configure(CASE_ABORT_STAGE);
    reg_write(ADDR_ITERATIONS, case_iterations[CASE_ABORT_LOAD]);
    reg_write(ADDR_CTRL, 1);
    frame_sync();
    frame_symbol(CASE_ABORT_LOAD, 0);
    frame_symbol(CASE_ABORT_LOAD, 1);
    wait_waiting(2, 4000);

    // abort_load 0 starts from half 0 and is abandoned 60 cycles later, in its load pass;
    // abort_load 1 starts from half 1 at the same strobe
    at = cycle + 100;
    strobe_at(at);
    strobe_at(at + 60);
    wait_until(at + 500);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS.overrun not set by a strobe during a load pass");
    clear_status();

    // abort_load 1 streams, then abort_load 0 again from the freed half 0
    at += 60 + fast;
    strobe_at(at);
    wait_until(at + 2);
    frame_symbol(CASE_ABORT_LOAD, 0);
    at += cut;
    strobe_at(at);
    wait_until(at + 500);
    reg_write(ADDR_ITERATIONS, case_iterations[CASE_ABORT_STAGE]);
    at += fast;
    strobe_at(at);
    wait_until(at + 2);
    frame_symbol(CASE_ABORT_STAGE, 0);

    // abort_stage 0 runs whole with nothing streaming, and frm_ready shows when its loop owns the
    // tone store: the load pass, then the last forward stage of each iteration
    at += cut;
    strobe_at(at);
    wait_until(at - 10);
    ready_falls.delete();
    ready_rises.delete();
    measured = at;
    wait_until(at + slow - 100);
    windows = case_iterations[CASE_ABORT_STAGE] + 1;
    if (ready_falls.size() != windows || ready_rises.size() != windows) begin
      fail($sformatf("test: frm_ready fell %0d and rose %0d times during abort_stage 0, expected %0d",
                     ready_falls.size(), ready_rises.size(), windows));
      return;
    end
    for (int n = 0; n < windows; n++)
      note($sformatf("frm_ready low from %0d to %0d cycles after the strobe", ready_falls[n] - measured,
                     ready_rises[n] - measured));
    load_fall = ready_falls[0] - measured;
    load_rise = ready_rises[0] - measured;
    stage_rise = ready_rises[1] - measured;

    // abort_stage 0 streams, and abort_stage 1 starts from half 0 as it did
    at += slow;
    strobe_at(at);
    wait_until(at + 2);
    frame_symbol(CASE_ABORT_STAGE, 1);
    at += cut;
    strobe_at(at);
    wait_until(at - 10);
    ready_falls.delete();
    ready_rises.delete();
    wait_until(at + load_rise + 10);
    if (ready_falls.size() != 1 || ready_rises.size() != 1 || ready_falls[0] - at != load_fall ||
        ready_rises[0] - at != load_rise)
      fail("test: the load pass of abort_stage 1 did not come as that of abort_stage 0");

    // The strobe comes ABORT_AHEAD cycles before the end of iteration 1, while the stage reads the
    // tones. abort_stage 0, framed again behind it, starts from half 1.
    frame_symbol(CASE_ABORT_STAGE, 0);
    aim = at + stage_rise - ABORT_AHEAD;
    strobe_at(aim);
    wait_until(aim + 500);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS.overrun not set by a strobe in the last forward stage");
    clear_status();

    // abort_stage 0 streams, then abort_stage 1 again from the freed half 0
    at = aim + slow;
    strobe_at(at);
    wait_until(at + 2);
    frame_symbol(CASE_ABORT_STAGE, 1);
    at += cut;
    strobe_at(at);
    at += slow;
    strobe_at(at);
    wait_until(at + cut - 50);

    expect_streamed(0, CASE_ABORT_LOAD, 1);
    expect_streamed(1, CASE_ABORT_LOAD, 0);
    expect_streamed(2, CASE_ABORT_STAGE, 0);
    expect_streamed(3, CASE_ABORT_STAGE, 0);
    expect_streamed(4, CASE_ABORT_STAGE, 1);
    if (streamed.size() != 5) fail($sformatf("%0d streams, expected 5", streamed.size()));
    if (overruns != 2) fail($sformatf("%0d overruns, expected 2", overruns));
    if (samples_checked != 5 * (ABORT_POSITIONS + 1))
      fail($sformatf("test: %0d samples checked, expected %0d", samples_checked, 5 * (ABORT_POSITIONS + 1)));
  endtask

  // Long periods: ITERATIONS saturated, strobes just ahead of a late sample slot while the polar
  // pass finishes, a missing strobe
  task automatic test_late();
    longint first, third, fourth, fifth, sixth;
    logic [31:0] value;
    bring_up();
    load_tables();
    configure(CASE_SATURATE);
    reg_write(ADDR_ITERATIONS, 0);
    reg_write(ADDR_CTRL, 1);
    frame_sync();
    frame_symbol(CASE_NONE, 0);
    frame_symbol(CASE_SATURATE, 0);
    wait_waiting(2, 4000);

    // none 0 first, then the saturated symbol behind its stream
    first = cycle + 100;
    strobe_at(first);
    wait_until(first + 2000);
    reg_write(ADDR_ITERATIONS, 255);
    strobe_at(first + 10000);
    wait_until(first + 10000 + 2);
    frame_symbol(CASE_NONE, 1);
    wait_until(first + 10000 + 100000);
    reg_write(ADDR_ITERATIONS, 0);

    // The saturated symbol is ready a period later
    third = first + 10000 + PERIOD;
    strobe_at(third);
    wait_until(third - 200);
    reg_read(ADDR_PHASE_STEPS, value);
    wait_until(third + 1000);
    reg_expect(ADDR_ITER_COUNT, iter_max);
    frame_symbol(CASE_NONE, 0);

    // Strobe three cycles ahead of sample 2157, while none 1's polar pass has a few samples left:
    // none 1 is ready and streams, and the saturated symbol's sample 2157 never comes out
    fourth = third + LEAD + SPACING * 2157 - 3;
    strobe_at(fourth);
    wait_until(fourth + 100);
    frame_symbol(CASE_NONE, 1);

    // Missing strobe: none 1 streams whole and the output idles; none 0 waits for the next strobe,
    // and none 1, framed again, waits behind it
    wait_until(fourth + PERIOD + 2000);
    reg_read(ADDR_STATUS, value);
    if (value[4] !== 1'b0) fail("STATUS.streaming high after a stream ended");
    if (waiting.size() != 1) fail("none 1 did not land behind none 0");
    fifth = fourth + 700000;
    strobe_at(fifth);

    // Strobe two cycles ahead of sample 2157 of none 0: sample 2157 still comes out, then none 1
    sixth = fifth + LEAD + SPACING * 2157 - 2;
    strobe_at(sixth);
    wait_until(sixth + LEAD + SPACING * 4);

    expect_streamed(0, CASE_NONE, 0);
    expect_streamed(1, CASE_SATURATE, 0);
    expect_streamed(2, CASE_NONE, 1);
    expect_streamed(3, CASE_NONE, 0);
    expect_streamed(4, CASE_NONE, 1);
    if (streamed.size() != 5) fail($sformatf("%0d streams, expected 5", streamed.size()));
    if (overruns != 0) fail($sformatf("%0d overruns in long periods", overruns));
    if (cut_samples != 1) fail($sformatf("test: %0d samples due after a strobe, expected 1", cut_samples));
  endtask

  // STATUS.phase_alarm against steps, clears and resets; CONFIG's metal revision
  task automatic test_alarm();
    longint first, cut_first, second, cut_second, third;
    logic [31:0] value;
    logic [15:0] last_phase;
    bit counted;
    int step, low, high, middle, same, count, clear_same;
    bring_up();

    // CONFIG: metal revision 1 over the lane count, read-only
    reg_expect(ADDR_CONFIG, {24'd0, 4'd1, 4'(clip_lanes)});
    reg_refused(1'b1, ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_refused(1'b1, ADDR_CONFIG, 32'h0000_0000);
    reg_expect(ADDR_CONFIG, {24'd0, 4'd1, 4'(clip_lanes)});
    reg_expect(ADDR_STATUS, 32'h1);

    load_tables();
    configure(CASE_NONE);
    reg_write(ADDR_CTRL, 1);
    frame_sync();
    frame_symbol(CASE_NONE, 0);
    wait_waiting(1, 4000);

    // First stream, none 0, cut after position 16. No step up to there is over the limit, and the
    // first sample after reset is compared with nothing.
    first = cycle + 100;
    strobe_at(first);
    strobe_at(first + 8000);
    cut_first = first + 8000 + LEAD + SPACING * 16 + 100;
    strobe_at(cut_first);
    wait_until(first + 8000 + 2);
    frame_symbol(CASE_NONE, 0);
    if (next_step(1) <= 26) fail($sformatf("test: none 0 steps over the limit at position %0d", next_step(1)));
    last_phase = stream_phase(16);
    if (phase_distance(last_phase, stream_phase(0)) <= model_phase_limit)
      fail("test: none 0 does not start beyond the limit from its own position 16");
    wait_until(first + 8000 + LEAD + SPACING * 8 + 10);
    expect_alarm(1'b0, "after the first samples after reset");

    // Second stream, none 0 again, starts 32,100 units from the first one's last sample
    second = cut_first + 8000;
    strobe_at(second);
    wait_until(second + 2);
    frame_symbol(CASE_NONE, 1);
    wait_until(second + LEAD + SPACING * 10 + 10);
    expect_alarm(1'b0, "after the first sample of a stream far from the last one");
    reg_expect(ADDR_PHASE_STEPS, 0);

    // Set by the first step over the limit and held over reads
    step = next_step(1);
    wait_until(second + LEAD + SPACING * step - 150);
    expect_alarm(1'b0, "ahead of the first step");
    wait_until(second + LEAD + SPACING * step + 20);
    expect_alarm(1'b1, "after a step");
    reg_expect(ADDR_PHASE_STEPS, 1);
    repeat (3) expect_alarm(1'b1, "over reads after a step", 32'hFFFF_FFFF);

    // Writes of 1 to other bits, clear_steps and a register-port reset leave it
    reg_write(ADDR_STATUS, 32'hFFFF_FFBF);
    expect_alarm(1'b1, "after a write of 1 to every other bit");
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_PHASE_STEPS, 0);
    expect_alarm(1'b1, "after clear_steps");
    pulse_reg_reset(RESET_NS);
    expect_alarm(1'b1, "after a register-port reset");

    // The next step comes with no register traffic in flight since a write of 1
    reg_write(ADDR_STATUS, 32'h40);
    step = next_step(step + 1);
    wait_until(second + LEAD + SPACING * step + 20);
    expect_alarm(1'b1, "after a step with the register port idle since a write of 1");

    // Muted: a write of 1 clears it
    cut_second = cycle + 200;
    strobe_at(cut_second);
    wait_until(cut_second + 10);
    reg_write(ADDR_STATUS, 32'h40);
    expect_alarm(1'b0, "after a write of 1 while muted");
    expect_alarm(1'b0, "over reads while muted", 32'hFFFF_FFFF);

    // Third stream, none 1, with a limit that nearly every sample steps over
    reg_write(ADDR_PHASE_LIMIT, 32'h0100);
    third = cut_second + 8000;
    strobe_at(third);
    wait_until(third + LEAD + SPACING * 4);

    // The offset at which a PHASE_STEPS read is served in the cycle of a step: the interface counts
    // such a step after the read, so it is the smallest offset whose read misses the step
    low = -8;
    high = 24;
    race_read(low, counted);
    if (!counted) fail("test: a PHASE_STEPS read 8 cycles after a step missed it");
    race_read(high, counted);
    if (counted) fail("test: a PHASE_STEPS read 24 cycles ahead of a step counted it");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_read(middle, counted);
      if (counted) low = middle;
      else high = middle;
    end
    same = high;
    race_read(same - 1, counted);
    if (!counted) fail("a PHASE_STEPS read one cycle after the cycle of a step missed it");
    race_read(same, counted);
    if (counted) fail("a PHASE_STEPS read in the cycle of a step counted it");
    note($sformatf("a request at offset %0d from a step is served in its cycle", same));

    // A write of 1 to the alarm one cycle after, in and one cycle before the cycle of a step
    race_alarm_clear(same - 1, same, 1'b0);
    race_alarm_clear(same, same, 1'b1);
    race_alarm_clear(same + 1, same, 1'b1);

    // clear_steps from late to early: while it wins the step is lost to the count, never to the alarm
    clear_same = same - 2;
    count = 0;
    for (int offset = same - 1; offset <= same + 6 && count == 0; offset++) begin
      race_steps_clear(offset, same, count);
      if (count == 0) clear_same = offset;
    end
    if (clear_same < same - 1) fail("test: a clear_steps one cycle after the cycle of a step did not win over it");
    if (count == 0) fail("test: every clear_steps up to six cycles ahead of a step won over it");
    note($sformatf("the earliest clear_steps that wins over a step is served %s its cycle", offset_name(clear_same, same)));

    // A core reset clears it
    expect_alarm(1'b1, "while steps come");
    wait_until(cycle + 100);
    pulse_core_reset(RESET_NS);
    wait_cycles(500);
    reg_expect(ADDR_STATUS, 32'h1);

    expect_streamed(0, CASE_NONE, 0);
    expect_streamed(1, CASE_NONE, 0);
    expect_streamed(2, CASE_NONE, 1);
    if (streamed.size() != 3) fail($sformatf("%0d streams, expected 3", streamed.size()));
  endtask

  task automatic run_test();
    case (test_name)
      "workload":  test_workload();
      "registers": test_registers();
      "resets":    test_resets();
      "framer":    test_framer();
      "schedule":  test_schedule();
      "late":      test_late();
      "abort":     test_abort();
      "alarm":     test_alarm();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ms=%f", limit)) limit = 30.0;
    #(limit * 1.0e6);
    fail($sformatf("watchdog: test '%s' still running after %0.1f ms", test_name, limit));
    $fatal(1, "watchdog");
  end

  // Main
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    load_vectors();
    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
    run_test();
    wait_cycles(20);
    note($sformatf("%0d strobes, %0d streams, %0d overruns, %0d underruns, %0d samples checked, %0d register transfers",
                   strobes_seen, streamed.size(), overruns, underruns, samples_checked, transfers));
    note($sformatf("framer: %0d points, %0d stall cycles in %0d windows, %0d short and %0d long frames",
                   points_sent, stall_cycles, stall_windows, short_frames, long_frames));
    if (failures > 0) begin
      $display("BENCH FAIL: %0d failed checks", failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
