// Register port with a core reset that falls across a reg_clk edge, each register taking either side of it
`timescale 1ns/1ps

// Core stand-in's answer to a request: never zero, and an error above the register map
function automatic logic [32:0] core_answer(input logic we, input logic [5:0] addr, input logic [31:0] wdata);
  logic [31:0] rdata;
  rdata = {wdata[15:0], ~wdata[31:16]} ^ {we, 25'd0, addr};
  return {addr > 6'h0D, rdata | 32'd1};
endfunction

// Core stand-in: serves a request after a few cycles, drops its acknowledge with the reset and keeps its answer
module split_core (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        req_level,
  input  logic        hold_we,
  input  logic [5:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] resp_rdata,
  output logic        resp_err
);

  logic        rst_n;
  logic        req_sync;
  logic [4:0]  settle;
  logic        armed;
  logic        busy;
  logic [1:0]  delay;
  logic        serve;
  logic        answer;
  logic        cmd_we;
  logic [5:0]  cmd_addr;
  logic [31:0] cmd_wdata;

  cfr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  cfr_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_sync)
  );

  assign serve = armed & req_sync;
  assign answer = busy & (delay == 2'd0);

  // Arming, service and acknowledge
  // As in the register file, a request counts only after the level has been seen low 16 cycles after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd0;
      armed <= 1'b0;
      busy <= 1'b0;
      delay <= 2'd0;
      ack_level <= 1'b0;
    end else begin
      settle <= settle + {4'd0, ~settle[4]};
      if (serve) begin
        armed <= 1'b0;
        busy <= 1'b1;
        delay <= hold_wdata[1:0];
      end else if (settle[4] && !req_sync && !ack_level && !busy) begin
        armed <= 1'b1;
      end
      if (busy) begin
        if (answer) begin
          busy <= 1'b0;
          ack_level <= 1'b1;
        end else begin
          delay <= delay - 2'd1;
        end
      end else if (ack_level && !req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Request and answer registers, without reset
  always_ff @(posedge clk) begin
    if (rst_n && serve) begin
      cmd_we <= hold_we;
      cmd_addr <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
    if (rst_n && answer) begin
      {resp_err, resp_rdata} <= core_answer(cmd_we, cmd_addr, cmd_wdata);
    end
  end

endmodule

// One port with its core stand-in, its requester and the checks on its answers
module split_copy #(
  parameter string NAME = "A"
) (
  input logic reg_clk,
  input logic core_clk,
  input logic reg_rst_n,
  input logic core_rst_n
);

  localparam int TIMEOUT = 100;

  localparam int OK = 0;
  localparam int ERR = 1;
  localparam int HUNG = 2;

  localparam int UNASKED = 0;
  localparam int WRONG = 1;
  localparam int NOISY = 2;
  localparam int STUCK = 3;

  // Requester side
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = 6'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_err;

  // Crossing
  logic        req_level;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] resp_rdata;
  logic        resp_err;

  int   errors = 0;
  int   failures [4];
  bit   checking = 1'b0;
  bit   waiting = 1'b0;
  logic ack_before = 1'b0;

  cfr_reg_port u_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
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

  split_core u_core (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .req_level(req_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .resp_rdata(resp_rdata),
    .resp_err(resp_err)
  );

  task automatic fail(input int kind, input string text);
    errors++;
    failures[kind]++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: copy %s: %s", $time, NAME, text);
    end
  endtask

  // Answers, judged 1 ns after each edge
  // The splice lands within that nanosecond, so an edge's check sees the registers that copy C took.
  always @(posedge reg_clk) begin
    logic [32:0] expected;
    #1;
    if (checking) begin
      if (reg_ack && !ack_before) begin
        if (!waiting || !reg_req) begin
          fail(UNASKED, $sformatf("reg_ack rose with no request waiting (reg_req %b, reg_err %b, reg_rdata %h)",
                         reg_req, reg_err, reg_rdata));
        end
        waiting = 1'b0;
      end
      expected = core_answer(reg_we, reg_addr, reg_wdata);
      if (reg_ack && !reg_err && (expected[32] || reg_rdata != expected[31:0])) begin
        fail(WRONG, $sformatf("reg_ack without reg_err carries %h, the core's answer to %s %h is %b %h",
                       reg_rdata, reg_we ? "write" : "read", reg_addr, expected[32], expected[31:0]));
      end
      if (!reg_ack && (reg_err || reg_rdata != 32'd0)) begin
        fail(NOISY, $sformatf("reg_err %b and reg_rdata %h with reg_ack low", reg_err, reg_rdata));
      end
    end
    ack_before = reg_ack;
  end

  // Requester, driving at falling edges
  task automatic access(input logic we, input logic [5:0] addr, input logic [31:0] wdata, output int outcome);
    int cycles;
    while (reg_ack) begin
      @(negedge reg_clk);
    end
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    waiting = 1'b1;
    reg_req = 1'b1;
    cycles = 0;
    outcome = -1;
    while (outcome < 0) begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack) begin
        outcome = reg_err ? ERR : OK;
        reg_req = 1'b0;
      end else if (cycles > TIMEOUT) begin
        fail(STUCK, $sformatf("%s %h hung", we ? "write" : "read", addr));
        outcome = HUNG;
        waiting = 1'b0;
        reg_req = 1'b0;
      end
    end
  endtask

endmodule

module tb_reg_port_split;

  import cfr_pkg::*;

  localparam real CORE_HALF = 4.199;
  localparam real REG_HALF = 10.0;
  localparam real SKEW = 0.1;
  localparam int TRIALS = 600;
  localparam int MIN_HITS = 10;

  localparam int OK = 0;

  localparam int IDLE = 0;
  localparam int ARRIVING = 1;
  localparam int WAITING = 2;
  localparam int FORWARDED = 3;
  localparam int ANSWERED = 4;
  localparam int ACKNOWLEDGED = 5;
  localparam string CASE_NAME [6] = '{"idle", "request arriving", "request waiting", "forwarded",
                                     "answer taken", "acknowledged"};

  // Clocks and resets
  // Copy A sees the core reset fall just after the split edge and copy B just before it. Copy C runs like
  // one of them, chosen for each trial, and then takes some of its registers from the other.
  logic reg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_late_n = 1'b0;
  logic core_rst_early_n = 1'b0;
  logic core_rst_split_n = 1'b0;
  real  last_core_rise = 0.0;

  int errors = 0;
  int case_count [6];
  int split_trials = 0;
  int spliced_trials = 0;
  int outcome_a;
  int outcome_b;
  int outcome_c;
  int serial = 0;

  // Values that copy C takes after the split edge
  logic        splice_req_level;
  logic        splice_reg_ack;
  logic        splice_reg_err;
  logic [31:0] splice_reg_rdata;
  logic [7:0]  splice_settle_count;
  logic        splice_hold_we;
  logic [5:0]  splice_hold_addr;
  logic [31:0] splice_hold_wdata;
  logic        splice_resync;
  logic        splice_ack_stage;

  initial begin
    #($urandom_range(0, 8000) / 1000.0);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) begin
    last_core_rise = $realtime;
  end

  // Three copies
  split_copy #(.NAME("A")) copy_a (
    .reg_clk(reg_clk),
    .core_clk(core_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_late_n)
  );

  split_copy #(.NAME("B")) copy_b (
    .reg_clk(reg_clk),
    .core_clk(core_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_early_n)
  );

  split_copy #(.NAME("C")) copy_c (
    .reg_clk(reg_clk),
    .core_clk(core_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_split_n)
  );

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: %s", $time, text);
    end
  endtask

  task automatic report_copy(input string name, input int failures [4]);
    $display("reg_port_split_tb: copy %s, reg_ack unasked %0d, wrong answer %0d, reg_err or data without reg_ack %0d, hung %0d",
             name, failures[0], failures[1], failures[2], failures[3]);
  endtask

  // The same access on all three copies
  task automatic access_all(input logic we, input logic [5:0] addr, input logic [31:0] wdata);
    fork
      copy_a.access(we, addr, wdata, outcome_a);
      copy_b.access(we, addr, wdata, outcome_b);
      copy_c.access(we, addr, wdata, outcome_c);
    join
  endtask

  function automatic logic [31:0] next_tag();
    serial++;
    return {16'(serial), 16'($urandom)};
  endfunction

  // A core edge within half a nanosecond of the split would let copy B's core differ from A's before it
  function automatic bit core_edge_near(input real at);
    real phase;
    phase = at - last_core_rise;
    phase = phase - $floor(phase / (2.0 * CORE_HALF)) * (2.0 * CORE_HALF);
    return phase < 0.5 || phase > 2.0 * CORE_HALF - 0.5;
  endfunction

  // Where the transfer stands at the split edge, from copy A just before it
  function automatic int transfer_case(input int offset);
    if (copy_a.reg_ack) begin
      return ACKNOWLEDGED;
    end
    if (copy_a.req_level) begin
      return copy_a.u_port.ack_sync ? ANSWERED : FORWARDED;
    end
    if (copy_a.reg_req) begin
      return (offset == 0) ? ARRIVING : WAITING;
    end
    return IDLE;
  endfunction

  // Copy C takes each register bit from copy A or copy B at random
  // The first stage of u_core_state_sync is left out so that the bench also builds against a port without
  // it. Copy C still gets both of its values by running like A or like B.
  task automatic splice(input bit early);
    logic [31:0] rdata_mask;
    logic [7:0]  settle_mask;
    logic [5:0]  addr_mask;
    logic [31:0] wdata_mask;
    logic [5:0]  bit_mask;
    logic [7:0]  settle_a;
    logic [7:0]  settle_b;
    logic [7:0]  settle_c;
    logic [83:0] state_a;
    logic [83:0] state_b;
    logic [83:0] state_c;
    logic [83:0] state_base;
    logic [83:0] state_other;
    logic [83:0] mask;

    settle_a = copy_a.u_port.settle_count;
    settle_b = copy_b.u_port.settle_count;
    settle_c = copy_c.u_port.settle_count;
    state_a = {copy_a.u_port.req_level, copy_a.u_port.reg_ack, copy_a.u_port.reg_err, copy_a.u_port.reg_rdata,
               settle_a, copy_a.u_port.hold_we, copy_a.u_port.hold_addr, copy_a.u_port.hold_wdata,
               copy_a.u_port.resync, copy_a.u_port.u_ack_sync.stage1};
    state_b = {copy_b.u_port.req_level, copy_b.u_port.reg_ack, copy_b.u_port.reg_err, copy_b.u_port.reg_rdata,
               settle_b, copy_b.u_port.hold_we, copy_b.u_port.hold_addr, copy_b.u_port.hold_wdata,
               copy_b.u_port.resync, copy_b.u_port.u_ack_sync.stage1};
    state_c = {copy_c.u_port.req_level, copy_c.u_port.reg_ack, copy_c.u_port.reg_err, copy_c.u_port.reg_rdata,
               settle_c, copy_c.u_port.hold_we, copy_c.u_port.hold_addr, copy_c.u_port.hold_wdata,
               copy_c.u_port.resync, copy_c.u_port.u_ack_sync.stage1};
    state_base = early ? state_b : state_a;
    state_other = early ? state_a : state_b;
    if (state_c !== state_base
        || copy_c.u_port.u_ack_sync.q !== (early ? copy_b.u_port.u_ack_sync.q : copy_a.u_port.u_ack_sync.q)
        || copy_c.u_core.ack_level !== (early ? copy_b.u_core.ack_level : copy_a.u_core.ack_level)
        || copy_c.u_core.busy !== (early ? copy_b.u_core.busy : copy_a.u_core.busy)) begin
      fail($sformatf("test: copy C left copy %s before the split", early ? "B" : "A"));
    end

    rdata_mask = $urandom;
    settle_mask = 8'($urandom);
    addr_mask = 6'($urandom);
    wdata_mask = $urandom;
    bit_mask = 6'($urandom);
    mask = {bit_mask[5:3], rdata_mask, settle_mask, bit_mask[2], addr_mask, wdata_mask, bit_mask[1:0]};
    if (state_a !== state_b) begin
      split_trials++;
    end
    if (((state_a ^ state_b) & mask) != '0) begin
      spliced_trials++;
    end

    {splice_req_level, splice_reg_ack, splice_reg_err, splice_reg_rdata, splice_settle_count, splice_hold_we,
     splice_hold_addr, splice_hold_wdata, splice_resync, splice_ack_stage} = (state_base & ~mask) | (state_other & mask);
    force copy_c.u_port.req_level = splice_req_level;
    force copy_c.u_port.reg_ack = splice_reg_ack;
    force copy_c.u_port.reg_err = splice_reg_err;
    force copy_c.u_port.reg_rdata = splice_reg_rdata;
    force copy_c.u_port.settle_count = splice_settle_count;
    force copy_c.u_port.hold_we = splice_hold_we;
    force copy_c.u_port.hold_addr = splice_hold_addr;
    force copy_c.u_port.hold_wdata = splice_hold_wdata;
    force copy_c.u_port.resync = splice_resync;
    force copy_c.u_port.u_ack_sync.stage1 = splice_ack_stage;
    #(SKEW);
    release copy_c.u_port.req_level;
    release copy_c.u_port.reg_ack;
    release copy_c.u_port.reg_err;
    release copy_c.u_port.reg_rdata;
    release copy_c.u_port.settle_count;
    release copy_c.u_port.hold_we;
    release copy_c.u_port.hold_addr;
    release copy_c.u_port.hold_wdata;
    release copy_c.u_port.resync;
    release copy_c.u_port.u_ack_sync.stage1;
  endtask

  // One trial: clean start, a transfer at a random distance from the split edge, and a read afterwards
  task automatic trial();
    bit   quiet;
    bit   early;
    int   offset;
    logic we;
    logic [5:0] addr;
    logic [31:0] wdata;
    real  length;

    // Both resets, then a read that leaves the same hold and answer registers in every copy
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    core_rst_late_n = 1'b0;
    core_rst_early_n = 1'b0;
    core_rst_split_n = 1'b0;
    #100;
    reg_rst_n = 1'b1;
    core_rst_late_n = 1'b1;
    core_rst_early_n = 1'b1;
    core_rst_split_n = 1'b1;
    #400;
    @(negedge reg_clk);
    access_all(1'b0, ADDR_ID, next_tag());
    if (outcome_a != OK || outcome_b != OK || outcome_c != OK) begin
      fail($sformatf("read before the split ended %0d %0d %0d", outcome_a, outcome_b, outcome_c));
    end

    // Transfer, first sampled offset edges before the split edge
    quiet = ($urandom_range(0, 5) == 0);
    early = 1'($urandom);
    offset = $urandom_range(0, 14);
    we = 1'($urandom);
    addr = 6'($urandom_range(0, 19));
    wdata = next_tag();
    length = $urandom_range(80, 300);
    repeat ($urandom_range(1, 3)) @(negedge reg_clk);
    while (core_edge_near($realtime + REG_HALF + 2.0 * REG_HALF * offset)) begin
      @(negedge reg_clk);
    end
    fork
      if (!quiet) begin
        access_all(we, addr, wdata);
      end
      begin
        #(REG_HALF + 2.0 * REG_HALF * offset - SKEW);
        core_rst_early_n = 1'b0;
        core_rst_split_n = !early;
        #(SKEW / 2.0);
        case_count[transfer_case(offset)]++;
        #(SKEW * 1.5);
        core_rst_late_n = 1'b0;
        core_rst_split_n = 1'b0;
        #(SKEW);
        splice(early);
        #(length);
        core_rst_late_n = 1'b1;
        core_rst_early_n = 1'b1;
        core_rst_split_n = 1'b1;
      end
    join

    // Every copy must answer again once the port has settled
    #300;
    @(negedge reg_clk);
    access_all(1'b0, ADDR_ID, next_tag());
    if (outcome_a != OK || outcome_b != OK || outcome_c != OK) begin
      fail($sformatf("read after the core reset ended %0d %0d %0d", outcome_a, outcome_b, outcome_c));
    end
  endtask

  initial begin
    $display("reg_port_split_tb: start");
    #100;
    copy_a.checking = 1'b1;
    copy_b.checking = 1'b1;
    copy_c.checking = 1'b1;
    for (int number = 0; number < TRIALS; number++) begin
      trial();
    end

    for (int which = 0; which < 6; which++) begin
      $display("reg_port_split_tb: %s at the split edge %0d times", CASE_NAME[which], case_count[which]);
    end
    $display("reg_port_split_tb: copies A and B differ after the split edge in %0d of %0d trials, C took a difference in %0d",
             split_trials, TRIALS, spliced_trials);
    for (int which = IDLE; which <= ANSWERED; which++) begin
      if ((which == IDLE || which == ARRIVING || which == ANSWERED) && case_count[which] < MIN_HITS) begin
        fail($sformatf("test: %s hit %0d times, fewer than %0d", CASE_NAME[which], case_count[which], MIN_HITS));
      end
    end

    errors += copy_a.errors + copy_b.errors + copy_c.errors;
    report_copy("A", copy_a.failures);
    report_copy("B", copy_b.failures);
    report_copy("C", copy_c.failures);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
