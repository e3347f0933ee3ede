// Polar pass monitor, bound into cfr_top by the simulator runs of the testbench
`timescale 1ns/1ps
module cfr_tb_polar_pass (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_valid,
  input logic [2:0] cmd_op,
  input logic       cmd_abort,
  input logic       busy,
  input logic       done,
  input logic       polar_wr_valid,
  input logic       reader_wait,
  input logic [1:0] polar_req,
  input logic [1:0] polar_we
);

  localparam logic [2:0] OP_POLAR = 3'd4;
  localparam int SAMPLES = 2048;

  // A symbol is ready once samples 0 to 1936 are written
  localparam int READY_WRITES = 1937;

  longint cycle = 0;
  bit     active = 1'b0;
  longint start;
  longint ready_at;
  longint first_write;
  int     writes;
  int     reads;
  int     held;
  int     wait_run;
  int     longest_wait;
  int     passes = 0;
  int     cut = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (active) cut++;
      active = 1'b0;
    end else begin
      if (active) begin
        if (polar_wr_valid) begin
          writes++;
          if (writes == 1) first_write = cycle - start;
          if (writes == READY_WRITES) ready_at = cycle - start;
        end

        // Cycles the reader holds the pass, and the longest run of them before one read
        if (reader_wait) begin
          held++;
          wait_run++;
        end
        if (polar_req[0] && !polar_we[0] || polar_req[1] && !polar_we[1]) begin
          reads++;
          if (wait_run > longest_wait) longest_wait = wait_run;
          wait_run = 0;
        end

        if (cmd_abort) begin
          $display("POLAR pass %0d cut at cycle %0d after %0d writes", passes + cut + 1, cycle, writes);
          cut++;
          active = 1'b0;
        end else if (done) begin
          passes++;
          $display("POLAR pass %0d at cycle %0d: %0d writes, first at +%0d, write %0d at +%0d, done at +%0d, %0d reads, reader held %0d cycles, longest wait %0d",
                   passes + cut, start, writes, first_write, READY_WRITES, ready_at, cycle - start, reads, held,
                   longest_wait);
          if (writes != SAMPLES) begin
            $display("BENCH FAIL at %0.1f ns, cycle %0d: polar pass finished with %0d writes, expected %0d",
                     $realtime, cycle, writes, SAMPLES);
            $fatal(1, "polar write count");
          end
          active = 1'b0;
        end
      end

      if (cmd_valid && cmd_op == OP_POLAR && !busy) begin
        active = 1'b1;
        start = cycle;
        writes = 0;
        reads = 0;
        held = 0;
        wait_run = 0;
        longest_wait = 0;
        ready_at = -1;
        first_write = -1;
      end
    end
  end

  final $display("POLAR passes: %0d finished with %0d writes each, %0d cut", passes, SAMPLES, cut);

endmodule

bind cfr_top cfr_tb_polar_pass polar_pass (
  .clk(core_clk),
  .rst_n(rst_n),
  .cmd_valid(cmd_valid),
  .cmd_op(cmd_op),
  .cmd_abort(cmd_abort),
  .busy(engine_busy),
  .done(engine_done),
  .polar_wr_valid(polar_wr_valid),
  .reader_wait(reader_wait),
  .polar_req(polar_req),
  .polar_we(polar_we)
);
