// Four-state reset testbench: cfr_top from an unknown state through both resets
`timescale 1ns/1ps

module cfr_reset_tb;

  localparam real CORE_PERIOD = 8.398;
  localparam real REG_PERIOD  = 20.0;
  localparam real REG_PHASE   = 3.1;
  localparam real UNKNOWN_NS  = 5.0;
  localparam real RESET_NS    = 80.0;
  localparam real RUN_NS      = 4000.0;
  localparam logic [31:0] ID_VALUE = 32'h43465231;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'bx;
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

  cfr_top dut (.*);

  // Clocks
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Observation windows: during reset from one period after assertion, and after release
  // once the synchronizers have seen their two edges
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  string core_phase = "reset";
  string reg_phase = "reset";

  localparam int OUTPUTS = 8;
  string names[OUTPUTS] = '{"frm_ready", "mod_valid", "mod_first", "mod_env", "mod_phase",
                             "reg_ack", "reg_err", "reg_rdata"};
  int samples[OUTPUTS];
  int unknown[OUTPUTS];
  int not_zero[OUTPUTS];
  real first_bad[OUTPUTS];
  string first_phase[OUTPUTS];

  function automatic void note(int index, bit is_unknown, bit is_not_zero, string phase);
    samples[index]++;
    if (is_unknown) unknown[index]++;
    if (is_not_zero) not_zero[index]++;
    if ((is_unknown || is_not_zero) && first_bad[index] < 0.0) begin
      first_bad[index] = $realtime;
      first_phase[index] = phase;
    end
  endfunction

  // Values are read mid-cycle, away from the active edge
  always @(negedge core_clk) begin
    if (core_watch) begin
      note(0, $isunknown(frm_ready), 1'b0, core_phase);
      note(1, $isunknown(mod_valid), 1'b0, core_phase);
      note(2, $isunknown(mod_first), mod_valid === 1'b0 && mod_first === 1'b1, core_phase);
      note(3, $isunknown(mod_env), mod_valid === 1'b0 && !$isunknown(mod_env) && mod_env != '0, core_phase);
      note(4, $isunknown(mod_phase), mod_valid === 1'b0 && !$isunknown(mod_phase) && mod_phase != '0, core_phase);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      note(5, $isunknown(reg_ack), 1'b0, reg_phase);
      note(6, $isunknown(reg_err), reg_ack === 1'b0 && reg_err === 1'b1, reg_phase);
      note(7, $isunknown(reg_rdata), reg_ack === 1'b0 && !$isunknown(reg_rdata) && reg_rdata != '0, reg_phase);
    end
  end

  // One read after reset, so that the crossing's response registers are used once
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, output logic error,
                          output bit answered);
    answered = 1'b0;
    @(negedge reg_clk);
    reg_addr = address[7:2];
    reg_we = 1'b0;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 100 && !answered; cycle++) begin
      @(negedge reg_clk);
      answered = reg_ack === 1'b1;
    end
    data = reg_rdata;
    error = reg_err;
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 100 && reg_ack !== 1'b0; cycle++) @(negedge reg_clk);
  endtask

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  real release_ns;
  int failures = 0;

  initial begin
    logic [31:0] data;
    logic error;
    bit answered;

    for (int i = 0; i < OUTPUTS; i++) first_bad[i] = -1.0;

    // Resets unknown, then asserted together for the minimum time
    #(UNKNOWN_NS);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin #(CORE_PERIOD); core_watch = 1'b1; end
      begin #(REG_PERIOD); reg_watch = 1'b1; end
    join
    #(RESET_NS - REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_ns = $realtime;
    core_watch = 1'b0;
    reg_watch = 1'b0;
    fork
      begin repeat (2) @(posedge core_clk); #1; core_phase = "run"; core_watch = 1'b1; end
      begin repeat (2) @(posedge reg_clk); #1; reg_phase = "run"; reg_watch = 1'b1; end
    join

    // Register reads
    #(200.0);
    reg_read(8'h00, data, error, answered);
    if (!answered || $isunknown({data, error}) || data !== ID_VALUE || error !== 1'b0) begin
      $display("MISS ID read: answered %0d, data %h, error %b", answered, data, error);
      failures++;
    end else begin
      $display("ID read: %h", data);
    end
    reg_read(8'h08, data, error, answered);
    if (!answered || $isunknown({data, error})) begin
      $display("MISS STATUS read: answered %0d, data %h, error %b", answered, data, error);
      failures++;
    end else begin
      $display("STATUS read: %h", data);
    end

    #(RUN_NS);

    // Summary
    $display("Reset released at %0.1f ns", release_ns);
    $display("%s %8s %8s %9s %12s %6s", pad("output", 10), "samples", "unknown", "nonzero", "first miss", "phase");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_bad[i] < 0.0) begin
        $display("%s %8d %8d %9d %12s %6s", pad(names[i], 10), samples[i], unknown[i], not_zero[i], "-", "-");
      end else begin
        $display("%s %8d %8d %9d %9.1f ns %6s", pad(names[i], 10), samples[i], unknown[i], not_zero[i], first_bad[i],
                 first_phase[i]);
        if (unknown[i] != 0) $display("MISS %s unknown in %0d samples", names[i], unknown[i]);
        if (not_zero[i] != 0) $display("MISS %s nonzero while its valid is low in %0d samples", names[i], not_zero[i]);
        failures++;
      end
      if (samples[i] == 0) begin
        $display("MISS %s never sampled", names[i]);
        failures++;
      end
    end

    if (failures != 0) begin
      $error("RESET-X FAIL: %0d misses", failures);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
