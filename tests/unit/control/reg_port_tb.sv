// Register port and register file across both clocks: register map, refusals, and each reset in every cycle of a transfer
`timescale 1ns/1ps

module tb;

  import cfr_pkg::*;

  localparam real CORE_HALF = 4.199;
  localparam real REG_HALF = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int ENTRIES = TABLE_CLASS_END;
  localparam int TIMEOUT = 200;

  localparam int OK = 0;
  localparam int ERR = 1;
  localparam int CUT = 2;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;

  // Requester side
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:2]  reg_addr = 6'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_err;

  // Crossing
  logic        req_level;
  logic        req_level_sync;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] resp_rdata;
  logic        resp_err;

  // Register outputs
  logic        ctrl_run;
  logic [7:0]  iterations;
  logic [15:0] clip_peak;
  logic [15:0] clip_floor;
  logic [15:0] phase_limit;
  logic        clear_steps;
  logic        clear_stats;
  logic [1:0]  class_value;
  logic        tbl_req;
  logic        tbl_we;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic [31:0] tw_rdata1;
  logic [31:0] tw_rdata2;

  // Status sources standing in for the sequencer, loader and output stage
  logic        idle = 1'b1;
  logic        overrun_set = 1'b0;
  logic        underrun_set = 1'b0;
  logic        frame_err_set = 1'b0;
  logic        streaming = 1'b0;
  logic        symbol_waiting = 1'b0;
  logic [7:0]  iter_count = 8'h5A;
  logic [15:0] iter_cycles = 16'h1234;
  logic [31:0] phase_steps = 32'hCAFE_0001;
  logic        phase_step = 1'b0;
  logic [7:0]  class_index = 8'd0;

  // Bench state
  int  errors = 0;
  bit  hold_through_reset = 1'b0;
  bit  requester_cut = 1'b0;
  int  next_entry = 0;
  int  write_count [ENTRIES];
  int  core_writes = 0;
  int  last_written = -1;
  int  clear_steps_seen = 0;
  int  clear_stats_seen = 0;
  int  latency_read = 0;
  int  latency_twiddle = 0;
  int  outcome_count [3];
  bit  check_values = 1'b0;
  int  served_then_cut = 0;
  real last_reg_rise = 0.0;
  int  edges_since_core_up = 0;
  int  refusal_count [4];

  // Clocks, with a random phase between them
  initial begin
    #($urandom_range(0, 8000) / 1000.0);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // Design
  cfr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  cfr_reg_port u_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .req_level(req_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .resp_rdata(resp_rdata),
    .resp_err(resp_err)
  );

  cfr_sync u_req_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_level_sync)
  );

  cfr_reg_file u_file (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .req_level_sync(req_level_sync),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .resp_rdata(resp_rdata),
    .resp_err(resp_err),
    .ctrl_run(ctrl_run),
    .iterations(iterations),
    .clip_peak(clip_peak),
    .clip_floor(clip_floor),
    .phase_limit(phase_limit),
    .clear_steps(clear_steps),
    .clear_stats(clear_stats),
    .idle(idle),
    .overrun_set(overrun_set),
    .underrun_set(underrun_set),
    .frame_err_set(frame_err_set),
    .streaming(streaming),
    .symbol_waiting(symbol_waiting),
    .iter_count(iter_count),
    .iter_cycles(iter_cycles),
    .phase_steps(phase_steps),
    .phase_step(phase_step),
    .class_index(class_index),
    .class_value(class_value),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata)
  );

  // Three twiddle copies, as the top wires them while the engine rests
  cfr_table_mem u_twiddle0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tbl_req),
    .we(tbl_we),
    .addr(tbl_addr),
    .wdata(tbl_wdata),
    .rdata(tbl_rdata)
  );

  cfr_table_mem u_twiddle1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tbl_req),
    .we(tbl_we),
    .addr(tbl_addr),
    .wdata(tbl_wdata),
    .rdata(tw_rdata1)
  );

  cfr_table_mem u_twiddle2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tbl_req),
    .we(tbl_we),
    .addr(tbl_addr),
    .wdata(tbl_wdata),
    .rdata(tw_rdata2)
  );

  // Entry values
  function automatic logic [31:0] entry_value(input int entry);
    logic [9:0] e;
    e = 10'(entry);
    if (entry < TABLE_TWIDDLE_END) begin
      return {~e[5:0], e, 6'h2B, e};
    end
    return {30'd0, e[1:0] ^ e[3:2]};
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Table writes seen by the core: each entry exactly once between core resets
  always @(negedge core_rst_n) begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_count[e] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && u_file.table_write) begin
      int e;
      e = int'(u_file.table_addr);
      if (write_count[e] != 0) begin
        fail($sformatf("table entry %0d written again", e));
      end
      if (check_values && e < TABLE_TWIDDLE_END && u_file.cmd_wdata != entry_value(e)) begin
        fail($sformatf("twiddle entry %0d written with %h", e, u_file.cmd_wdata));
      end
      if (check_values && e >= TABLE_TWIDDLE_END && u_file.cmd_wdata[1:0] != entry_value(e)[1:0]) begin
        fail($sformatf("class entry %0d written with %h", e, u_file.cmd_wdata[1:0]));
      end
      write_count[e]++;
      core_writes++;
      last_written = e;
    end
    if (rst_n && clear_steps) begin
      clear_steps_seen++;
    end
    if (rst_n && clear_stats) begin
      clear_stats_seen++;
    end
  end

  always @(posedge reg_clk) begin
    last_reg_rise = $realtime;
    edges_since_core_up++;
  end

  always @(posedge core_rst_n) begin
    edges_since_core_up = 0;
  end

  // Requester
  // It samples at the falling edge and drives at once, unless a rising edge is near. A register-port reset resets it too, unless
  // hold_through_reset keeps the request up across the reset.
  always @(negedge reg_rst_n) begin
    if (!hold_through_reset) begin
      requester_cut = 1'b1;
      reg_req = 1'b0;
    end
  end

  task automatic wait_resets_released();
    while (!core_rst_n || !reg_rst_n) begin
      @(posedge core_rst_n or posedge reg_rst_n);
    end
  endtask

  task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int outcome);
    int cycles;
    cycles = 0;
    outcome = -1;
    rdata = 32'd0;
    while (reg_ack) begin
      @(negedge reg_clk);
    end
    if ($realtime - last_reg_rise < 1.0 || $realtime - last_reg_rise > 2.0 * REG_HALF - 1.0) begin
      @(negedge reg_clk);
    end
    requester_cut = 1'b0;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (outcome < 0) begin
      @(negedge reg_clk);
      cycles++;
      if (requester_cut) begin
        outcome = CUT;
      end else if (reg_ack) begin
        rdata = reg_rdata;
        outcome = reg_err ? ERR : OK;
        reg_req = 1'b0;
      end else if (cycles > TIMEOUT) begin
        fail($sformatf("transfer to %h hung", addr));
        outcome = CUT;
        reg_req = 1'b0;
      end
    end
    outcome_count[outcome]++;
    if (outcome == OK && addr == ADDR_ID && !we) begin
      latency_read = cycles - 1;
    end
    if (outcome == OK && addr == ADDR_TABLE_DATA && !we && int'(u_file.table_addr) < TABLE_TWIDDLE_END) begin
      latency_twiddle = cycles - 1;
    end
  endtask

  task automatic expect_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                               input int want, input logic [31:0] want_data);
    logic [31:0] rdata;
    int outcome;
    access(we, addr, wdata, rdata, outcome);
    if (outcome != want) begin
      fail($sformatf("%s %h ended %0d, expected %0d", we ? "write" : "read", addr, outcome, want));
    end else if (!we && want == OK && rdata != want_data) begin
      fail($sformatf("read %h gave %h, expected %h", addr, rdata, want_data));
    end else if (want == ERR && rdata != 32'd0) begin
      fail($sformatf("refused access to %h returned data %h", addr, rdata));
    end
  endtask

  // Reads after a core reset end with reg_err until the port's copy of the core state rises, at the fourth or
  // fifth reg_clk edge after the pin. The first read is sampled at the first or second edge after the pin and
  // a refused access takes two edges, so two or three reads are refused, each at one of the first five edges.
  task automatic expect_after_core_reset(input logic [5:0] addr, input logic [31:0] want_data);
    logic [31:0] rdata;
    int outcome;
    int refused;
    refused = 0;
    forever begin
      access(1'b0, addr, 32'd0, rdata, outcome);
      if (outcome != ERR || refused > 3) begin
        break;
      end
      refused++;
      if (edges_since_core_up > 5) begin
        fail($sformatf("read %h refused at edge %0d after the core reset ended", addr, edges_since_core_up));
      end
      if (rdata != 32'd0) begin
        fail($sformatf("refused access to %h returned data %h", addr, rdata));
      end
    end
    if (refused < 2 || refused > 3) begin
      fail($sformatf("%0d reads of %h refused after a core reset, expected 2 or 3", refused, addr));
    end else begin
      refusal_count[refused]++;
    end
    if (outcome != OK) begin
      fail($sformatf("read %h ended %0d after its refusals, expected %0d", addr, outcome, OK));
    end else if (rdata != want_data) begin
      fail($sformatf("read %h gave %h, expected %h", addr, rdata, want_data));
    end
  endtask

  // Software's recovery: read the table address back and write it, so that the port accepts table data again
  task automatic resync_address();
    logic [31:0] rdata;
    int outcome;
    int tries;
    tries = 0;
    forever begin
      tries++;
      if (tries > 50) begin
        fail("table address could not be set again");
        return;
      end
      wait_resets_released();
      @(negedge reg_clk);
      access(1'b0, ADDR_TABLE_ADDR, 32'd0, rdata, outcome);
      if (outcome != OK) begin
        continue;
      end
      next_entry = int'(rdata);
      access(1'b1, ADDR_TABLE_ADDR, 32'(next_entry), rdata, outcome);
      if (outcome == OK) begin
        return;
      end
    end
  endtask

  // One table write of the stream, with recovery when it fails
  task automatic write_next_entry();
    logic [31:0] rdata;
    int outcome;
    int serial;
    int entry;
    if (next_entry >= ENTRIES) begin
      return;
    end
    wait_resets_released();
    entry = next_entry;
    serial = core_writes;
    access(1'b1, ADDR_TABLE_DATA, entry_value(entry), rdata, outcome);
    if (outcome == OK) begin
      if (core_writes == serial || last_written != entry) begin
        fail($sformatf("acknowledged write of entry %0d never reached the table", entry));
      end
      next_entry++;
    end else begin
      if (core_writes != serial) begin
        served_then_cut++;
      end
      resync_address();
    end
  endtask

  task automatic reset_pulse(input bit core, input bit port, input real length, input real skew);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (port) begin
      #(skew);
      reg_rst_n = 1'b0;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (port) begin
      #(skew);
      reg_rst_n = 1'b1;
    end
  endtask

  // Random start state of the control flops before the first reset
  task automatic scramble_state();
    $assertoff;
    force u_port.req_level = 1'($urandom);
    force u_port.reg_ack = 1'($urandom);
    force u_port.reg_err = 1'($urandom);
    force u_port.reg_rdata = $urandom;
    force u_port.settle_count = 3'($urandom);
    force u_port.resync = 1'($urandom);
    force u_port.hold_we = 1'($urandom);
    force u_port.hold_addr = 6'($urandom);
    force u_port.hold_wdata = $urandom;
    force u_port.u_ack_sync.stage1 = 1'($urandom);
    force u_port.u_ack_sync.q = 1'($urandom);
    force u_port.u_reset_sync.stage1 = 1'($urandom);
    force u_port.u_reset_sync.stage2 = 1'($urandom);
    force u_port.u_core_down.stage1 = 1'($urandom);
    force u_port.u_core_down.stage2 = 1'($urandom);
    force u_port.u_core_state_sync.stage1 = 1'($urandom);
    force u_port.u_core_state_sync.q = 1'($urandom);
    force u_req_sync.stage1 = 1'($urandom);
    force u_req_sync.q = 1'($urandom);
    force u_core_reset.stage1 = 1'($urandom);
    force u_core_reset.stage2 = 1'($urandom);
    force u_file.settle = 5'($urandom);
    force u_file.armed = 1'($urandom);
    force u_file.execute = 1'($urandom);
    force u_file.read_wait = 3'($urandom);
    force u_file.ack_level = 1'($urandom);
    force u_file.resp_rdata = $urandom;
    force u_file.resp_err = 1'($urandom);
    force u_file.cmd_we = 1'($urandom);
    force u_file.cmd_addr = 6'($urandom);
    force u_file.cmd_wdata = $urandom;
    force u_file.ctrl_run = 1'($urandom);
    force u_file.table_addr = 10'($urandom);
    #0.01;
    release u_port.req_level;
    release u_port.reg_ack;
    release u_port.reg_err;
    release u_port.reg_rdata;
    release u_port.settle_count;
    release u_port.resync;
    release u_port.hold_we;
    release u_port.hold_addr;
    release u_port.hold_wdata;
    release u_port.u_ack_sync.stage1;
    release u_port.u_ack_sync.q;
    release u_port.u_reset_sync.stage1;
    release u_port.u_reset_sync.stage2;
    release u_port.u_core_down.stage1;
    release u_port.u_core_down.stage2;
    release u_port.u_core_state_sync.stage1;
    release u_port.u_core_state_sync.q;
    release u_req_sync.stage1;
    release u_req_sync.q;
    release u_core_reset.stage1;
    release u_core_reset.stage2;
    release u_file.settle;
    release u_file.armed;
    release u_file.execute;
    release u_file.read_wait;
    release u_file.ack_level;
    release u_file.resp_rdata;
    release u_file.resp_err;
    release u_file.cmd_we;
    release u_file.cmd_addr;
    release u_file.cmd_wdata;
    release u_file.ctrl_run;
    release u_file.table_addr;
  endtask

  // Both domains out of a random state; accesses right after a core reset are still refused
  task automatic reset_from_random(input bit core_first, input real gap);
    reset_pulse(core_first, !core_first, RESET_NS, 0.0);
    #(gap);
    reset_pulse(!core_first, core_first, RESET_NS, 0.0);
    $asserton;
    if (core_first) begin
      expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
    end else begin
      expect_after_core_reset(ADDR_ID, ID_VALUE);
    end
    expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
  endtask

  // Status pulse from the core side
  task automatic pulse_status(input int which);
    @(posedge core_clk);
    #0.5;
    case (which)
      1: overrun_set = 1'b1;
      2: underrun_set = 1'b1;
      default: frame_err_set = 1'b1;
    endcase
    @(posedge core_clk);
    #0.5;
    overrun_set = 1'b0;
    underrun_set = 1'b0;
    frame_err_set = 1'b0;
  endtask

  // Phase step from the output stage, one cycle high
  task automatic pulse_step();
    @(negedge core_clk);
    phase_step = 1'b1;
    @(negedge core_clk);
    phase_step = 1'b0;
  endtask

  // A step one cycle before (-1), in (0) or one cycle after (1) the cycle in which a write of 1 to
  // STATUS[6] takes effect. The step is driven from the falling edge, so it meets the rising edge
  // that ends the chosen cycle.
  task automatic step_against_clear(input int offset, input logic [31:0] want);
    pulse_step();
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);
    fork
      expect_access(1'b1, ADDR_STATUS, 32'h40, OK, 32'd0);
      begin
        @(negedge core_clk);
        while (offset < 0 ? !(u_file.serve && hold_addr == ADDR_STATUS) : !u_file.status_write) begin
          @(negedge core_clk);
        end
        repeat (offset > 0 ? offset : 0) @(negedge core_clk);
        phase_step = 1'b1;
        @(negedge core_clk);
        phase_step = 1'b0;
      end
    join
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, want);
  endtask

  // STATUS.phase_alarm: set by a step, held, cleared by writing 1, a step wins over the clear, resets
  task automatic check_phase_alarm();
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h01);
    pulse_step();
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);
    repeat (3) expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);

    // Other bits written as 1, and clear_steps, leave it set
    expect_access(1'b1, ADDR_STATUS, 32'hFFFF_FFBF, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);
    expect_access(1'b1, ADDR_CTRL, 32'h2, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);
    expect_access(1'b1, ADDR_STATUS, 32'h40, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h01);
    expect_access(1'b1, ADDR_STATUS, 32'h40, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h01);

    // Steps around the cycle of a clear
    step_against_clear(-1, 32'h01);
    step_against_clear(0, 32'h41);
    step_against_clear(1, 32'h41);

    // Another sticky bit set with it, and both cleared together
    pulse_status(2);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h45);
    expect_access(1'b1, ADDR_STATUS, 32'h4, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);
    pulse_status(2);
    expect_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h01);

    // A register-port reset keeps it; a core reset clears it
    pulse_step();
    reset_pulse(1'b0, 1'b1, RESET_NS, 0.0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h41);
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0);
    expect_after_core_reset(ADDR_STATUS, 32'h01);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd0, OK, 32'd0);
  endtask

  // Register map, reset values, refusals and W1C
  task automatic check_register_map();
    logic [31:0] value;
    int steps_before;
    int stats_before;

    expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
    expect_access(1'b0, ADDR_CTRL, 32'd0, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h1);
    expect_access(1'b0, ADDR_ITERATIONS, 32'd0, OK, 32'(ITER_RESET));
    expect_access(1'b0, ADDR_ITER_MAX, 32'd0, OK, 32'(ITER_MAX));
    expect_access(1'b0, ADDR_ITER_COUNT, 32'd0, OK, 32'h5A);
    expect_access(1'b0, ADDR_ITER_CYCLES, 32'd0, OK, 32'h1234);
    expect_access(1'b0, ADDR_CLIP_PEAK, 32'd0, OK, 32'hFFFF);
    expect_access(1'b0, ADDR_CLIP_FLOOR, 32'd0, OK, 32'h0);
    expect_access(1'b0, ADDR_PHASE_LIMIT, 32'd0, OK, 32'h2000);
    expect_access(1'b0, ADDR_PHASE_STEPS, 32'd0, OK, 32'hCAFE_0001);
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd0);
    expect_access(1'b0, ADDR_CONFIG, 32'd0, OK, {24'd0, 4'd1, 4'(CLIP_LANES)});

    // Read-write registers keep only their own bits
    value = $urandom;
    expect_access(1'b1, ADDR_ITERATIONS, value, OK, 32'd0);
    expect_access(1'b0, ADDR_ITERATIONS, 32'd0, OK, {24'd0, value[7:0]});
    if (iterations != value[7:0]) fail("ITERATIONS output");
    value = $urandom;
    expect_access(1'b1, ADDR_CLIP_PEAK, value, OK, 32'd0);
    expect_access(1'b0, ADDR_CLIP_PEAK, 32'd0, OK, {16'd0, value[15:0]});
    if (clip_peak != value[15:0]) fail("CLIP_PEAK output");
    value = $urandom;
    expect_access(1'b1, ADDR_CLIP_FLOOR, value, OK, 32'd0);
    expect_access(1'b0, ADDR_CLIP_FLOOR, 32'd0, OK, {16'd0, value[15:0]});
    if (clip_floor != value[15:0]) fail("CLIP_FLOOR output");
    value = $urandom;
    expect_access(1'b1, ADDR_PHASE_LIMIT, value, OK, 32'd0);
    expect_access(1'b0, ADDR_PHASE_LIMIT, 32'd0, OK, {16'd0, value[15:0]});
    if (phase_limit != value[15:0]) fail("PHASE_LIMIT output");

    // Read-only registers and unused addresses refuse
    expect_access(1'b1, ADDR_ID, 32'hFFFF_FFFF, ERR, 32'd0);
    expect_access(1'b1, ADDR_ITER_MAX, 32'hFFFF_FFFF, ERR, 32'd0);
    expect_access(1'b1, ADDR_ITER_COUNT, 32'hFFFF_FFFF, ERR, 32'd0);
    expect_access(1'b1, ADDR_ITER_CYCLES, 32'hFFFF_FFFF, ERR, 32'd0);
    expect_access(1'b1, ADDR_PHASE_STEPS, 32'hFFFF_FFFF, ERR, 32'd0);
    expect_access(1'b1, ADDR_CONFIG, 32'hFFFF_FFFF, ERR, 32'd0);
    expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
    for (int a = 14; a < 64; a += 7) begin
      expect_access(1'b0, 6'(a), 32'd0, ERR, 32'd0);
      expect_access(1'b1, 6'(a), 32'hFFFF_FFFF, ERR, 32'd0);
    end

    // CTRL: run reads back, clear bits pulse once and read 0
    steps_before = clear_steps_seen;
    stats_before = clear_stats_seen;
    expect_access(1'b1, ADDR_CTRL, 32'hFFFF_FFF7, OK, 32'd0);
    expect_access(1'b0, ADDR_CTRL, 32'd0, OK, 32'd1);
    if (!ctrl_run) fail("run not set");
    if (clear_steps_seen != steps_before + 1 || clear_stats_seen != stats_before + 1) begin
      fail("clear pulses");
    end

    // Tables are refused while run is set or the sequencer is busy
    expect_access(1'b1, ADDR_TABLE_DATA, 32'h1, ERR, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, ERR, 32'd0);
    expect_access(1'b1, ADDR_CTRL, 32'd0, OK, 32'd0);
    idle = 1'b0;
    expect_access(1'b1, ADDR_TABLE_DATA, 32'h1, ERR, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, ERR, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h0);
    idle = 1'b1;
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd0);

    // STATUS: sticky bits set by pulses, cleared by writing 1, read-only bits unaffected
    pulse_status(1);
    pulse_status(2);
    pulse_status(3);
    streaming = 1'b1;
    symbol_waiting = 1'b1;
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h3F);
    expect_access(1'b1, ADDR_STATUS, 32'h0000_0004, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h3B);
    expect_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, OK, 32'd0);
    expect_access(1'b0, ADDR_STATUS, 32'd0, OK, 32'h31);
    streaming = 1'b0;
    symbol_waiting = 1'b0;

    // Class table and the address range
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'hFFFF_FE00 | 32'd512, OK, 32'd0);
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd512);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, OK, 32'd0);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd767, OK, 32'd0);
    expect_access(1'b1, ADDR_TABLE_DATA, 32'hFFFF_FFFE, OK, 32'd0);
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd768);
    expect_access(1'b1, ADDR_TABLE_DATA, 32'h1, ERR, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, ERR, 32'd0);
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd768);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd767, OK, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, OK, 32'd2);
    class_index = 8'd255;
    #1;
    if (class_value != 2'd2) fail("class_value of tone 255");
    class_index = 8'd3;
    #1;
    if (class_value != 2'd0) fail("class_value of tone 3");

    // Twiddle write and read back through copy 0
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd5, OK, 32'd0);
    expect_access(1'b1, ADDR_TABLE_DATA, 32'h7FFF_0123, OK, 32'd0);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd5, OK, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, OK, 32'h7FFF_0123);
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd5);
    if (u_twiddle1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5] != 32'h7FFF_0123
        || u_twiddle2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5] != 32'h7FFF_0123) begin
      fail("twiddle copies 1 and 2");
    end
  endtask

  // Table stream with one reset during a transfer
  // kind 0: core reset alone, 1: register-port reset alone, 2: both
  task automatic hit_transfer(input int kind, input real offset, input real length, input real skew);
    fork
      begin
        write_next_entry();
        write_next_entry();
      end
      begin
        @(posedge reg_req);
        #(offset);
        reset_pulse(kind != 1, kind != 0, length, skew);
      end
    join
    wait_resets_released();
    write_next_entry();
  endtask

  // Table stream with a reset pulse shortly after a crossing event
  // event 0: request level rises, 1: core acknowledge rises, 2: acknowledge seen by the port
  task automatic hit_crossing(input int kind, input int which, input real delay, input real length);
    fork
      begin
        write_next_entry();
        write_next_entry();
      end
      begin
        case (which)
          0: @(posedge req_level);
          1: @(posedge ack_level);
          default: @(posedge u_port.ack_sync);
        endcase
        #(delay);
        reset_pulse(kind == 0, kind == 1, length, 0.0);
      end
    join
    wait_resets_released();
    write_next_entry();
  endtask

  // Table read cut by a short port reset just after the core took it; the next access must get its own answer
  task automatic hit_table_read(input real delay, input real length);
    logic [31:0] rdata;
    int outcome;
    fork
      begin
        access(1'b0, ADDR_TABLE_DATA, 32'd0, rdata, outcome);
      end
      begin
        @(posedge req_level_sync);
        #(delay);
        reset_pulse(1'b0, 1'b1, length, 0.0);
      end
    join
    wait_resets_released();
    expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
  endtask

  task automatic check_tables();
    logic [31:0] rdata;
    int outcome;
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_count[e] != 1) begin
        fail($sformatf("table entry %0d written %0d times since the last core reset", e, write_count[e]));
      end
    end
    for (int e = 0; e < ENTRIES; e += 5) begin
      expect_access(1'b1, ADDR_TABLE_ADDR, 32'(e), OK, 32'd0);
      access(1'b0, ADDR_TABLE_DATA, 32'd0, rdata, outcome);
      if (outcome != OK || rdata != entry_value(e)) begin
        fail($sformatf("table entry %0d reads %h", e, rdata));
      end
    end
  endtask

  initial begin
    int hits;
    real length;

    $display("reg_port_tb: start");

    // Random state, then both resets together at their minimum length
    scramble_state();
    #100;
    reset_pulse(1'b1, 1'b1, RESET_NS, 0.0);
    $asserton;

    // First access in the first cycle after the resets end; both synchronizers release on the same edge
    expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
    check_register_map();
    $display("reg_port_tb: register map done at %0t", $time);

    // Table writes are refused after a port reset until TABLE_ADDR is written
    reset_pulse(1'b0, 1'b1, RESET_NS, 0.0);
    expect_access(1'b1, ADDR_TABLE_DATA, 32'h1, ERR, 32'd0);
    expect_access(1'b0, ADDR_TABLE_ADDR, 32'd0, OK, 32'd5);
    expect_access(1'b1, ADDR_TABLE_DATA, 32'h1, ERR, 32'd0);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd0, OK, 32'd0);

    // A core reset clears the registers and the class table
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0);
    expect_after_core_reset(ADDR_CLIP_PEAK, 32'hFFFF);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd767, OK, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, OK, 32'd0);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd0, OK, 32'd0);

    check_phase_alarm();
    $display("reg_port_tb: phase alarm done at %0t", $time);

    // While the core is held in reset every access ends with an error
    core_rst_n = 1'b0;
    expect_access(1'b0, ADDR_ID, 32'd0, ERR, 32'd0);
    expect_access(1'b1, ADDR_CLIP_PEAK, 32'd0, ERR, 32'd0);
    #(RESET_NS);
    core_rst_n = 1'b1;
    next_entry = 0;
    check_values = 1'b1;
    $display("reg_port_tb: resets in every cycle of a transfer");

    // Each reset alone and both together, stepped through a transfer and the next
    hits = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 110; step++) begin
        hold_through_reset = (kind != 0) && ($urandom_range(0, 3) == 0);
        hit_transfer(kind, 3.1 * step, RESET_NS, (kind == 2) ? $urandom_range(0, 30) : 0.0);
        hits++;
        if (next_entry >= ENTRIES - 8) begin
          wait_resets_released();
          reset_pulse(1'b1, 1'b0, RESET_NS, 0.0);
          next_entry = 0;
        end
      end
      $display("reg_port_tb: reset kind %0d done at %0t, next entry %0d", kind, $time, next_entry);
    end

    // Core resets shorter than a reg_clk period, and longer ones, at random points
    for (int step = 0; step < 40; step++) begin
      length = (step % 2 == 0) ? $urandom_range(500, 15000) / 1000.0 : $urandom_range(80, 400);
      hold_through_reset = 1'b0;
      hit_transfer(0, $urandom_range(0, 300000) / 1000.0, length, 0.0);
      hits++;
    end
    // Pulses far below the minimum length right after each crossing event
    for (int step = 0; step < 240; step++) begin
      hold_through_reset = ($urandom_range(0, 1) == 0);
      hit_crossing(step % 2, (step / 2) % 3, $urandom_range(0, 24000) / 1000.0, $urandom_range(200, 6000) / 1000.0);
      hits++;
      if (next_entry >= ENTRIES - 8) begin
        wait_resets_released();
        reset_pulse(1'b1, 1'b0, RESET_NS, 0.0);
        next_entry = 0;
      end
    end
    hold_through_reset = 1'b0;
    for (int step = 0; step < 60; step++) begin
      hit_table_read($urandom_range(0, 12000) / 1000.0, $urandom_range(200, 4000) / 1000.0);
      hits++;
    end

    // Random state again, each reset alone in turn, then the tables from the start without resets
    wait_resets_released();
    scramble_state();
    #100;
    reset_from_random(1'b1, $urandom_range(0, 200));
    scramble_state();
    #100;
    reset_from_random(1'b0, $urandom_range(0, 200));
    resync_address();
    next_entry = 0;
    while (next_entry < ENTRIES) begin
      write_next_entry();
    end
    check_tables();

    // Latency of a plain read and of a twiddle read
    expect_access(1'b0, ADDR_ID, 32'd0, OK, ID_VALUE);
    expect_access(1'b1, ADDR_TABLE_ADDR, 32'd9, OK, 32'd0);
    expect_access(1'b0, ADDR_TABLE_DATA, 32'd0, OK, entry_value(9));
    $display("reg_port_tb: %0d resets in transfers, outcomes ok %0d, err %0d, cut %0d",
             hits, outcome_count[OK], outcome_count[ERR], outcome_count[CUT]);
    $display("reg_port_tb: reads after a core reset refused twice %0d times, three times %0d times",
             refusal_count[2], refusal_count[3]);
    $display("reg_port_tb: %0d table writes reached the table but ended with reg_err or a cut", served_then_cut);
    $display("reg_port_tb: reg_ack %0d reg_clk edges after the edge that samples reg_req (ID read), %0d for a twiddle read",
             latency_read, latency_twiddle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
