// Sequencer: symbol strobe, symbol and iteration control, polar pass throttle, iteration statistics
//
// A strobe registered at edge S is acted on at edge S+1: the output streams the ready symbol or stops,
// an unready symbol is abandoned with an abort and an overrun, and a new symbol is taken if run is set
// and a full half waits. A symbol runs LOAD, its iterations of IFFT, CLIP and FFT, a final IFFT that
// frees its tone half, and POLAR, one engine command at a time. A polar pass that starts while an older
// symbol streams may write only the samples that the output stage has read for the last time.
module cfr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_strobe,
  input  logic        ctrl_run,
  input  logic [7:0]  iterations,
  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic        cmd_half,
  output logic        cmd_abort,
  input  logic        busy,
  input  logic        done,
  input  logic [11:0] polar_count,
  output logic        take,
  input  logic        take_half,
  input  logic        full_waiting,
  output logic        release_half,
  output logic        stream_start,
  output logic        stream_stop,
  input  logic        stream_active,
  input  logic [11:0] stream_pos,
  output logic [11:0] polar_allow,
  output logic        idle,
  output logic        overrun_set,
  output logic        underrun_set,
  output logic [7:0]  iter_count,
  output logic [15:0] iter_cycles,
  input  logic        clear_stats,
  output logic        streaming
);

  import cfr_pkg::*;

  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_IFFT = 3'd1;
  localparam logic [2:0] OP_CLIP = 3'd2;
  localparam logic [2:0] OP_FFT = 3'd3;
  localparam logic [2:0] OP_POLAR = 3'd4;

  localparam logic [11:0] READY_COUNT = 12'(N_POINTS - PREFIX_LEN);
  localparam logic [11:0] ALLOW_ALL = 12'(N_POINTS);
  localparam logic [11:0] PREFIX = 12'(PREFIX_LEN);
  localparam logic [7:0] ITER_LIMIT = 8'(ITER_MAX);

  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_WAIT,
    PHASE_LOAD,
    PHASE_IFFT,
    PHASE_CLIP,
    PHASE_FFT,
    PHASE_FINAL,
    PHASE_POLAR
  } phase_t;

  phase_t      phase;
  logic        strobe_q;
  logic        holding;
  logic        finished;
  logic        trail;
  logic        trail_next;
  logic [7:0]  iter_target;
  logic [7:0]  iter_done;
  logic        timing;
  logic [15:0] iter_timer;
  logic        ready_now;
  logic        ready;
  logic        engine_ours;
  logic        abandon;
  logic        start;
  logic        load_free;
  logic        last_iteration;
  logic        final_issue;
  logic        iteration_begin;
  logic        iteration_end;
  logic [7:0]  latched_iterations;

  // Strobe input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= sym_strobe;
    end
  end

  // Strobe decision
  // polar_count still holds the previous pass in the cycle of the POLAR command.
  assign ready_now = (phase == PHASE_POLAR) & ~cmd_valid & ((polar_count > READY_COUNT) | done);
  assign ready = ready_now | finished;
  assign engine_ours = (phase != PHASE_NONE) & (phase != PHASE_WAIT);
  assign abandon = strobe_q & (phase != PHASE_NONE) & ~ready_now;
  assign start = strobe_q & ctrl_run & full_waiting;
  assign take = start;
  assign release_half = (abandon & holding) | final_issue;
  assign latched_iterations = (iterations > ITER_LIMIT) ? ITER_LIMIT : iterations;

  // Loop progress
  // busy also covers the polar pass of a streamed symbol that is still finishing. The abort edge must
  // pass before a new command, so the engine never sees both in one cycle.
  assign load_free = ~busy & ~cmd_abort;
  assign last_iteration = (iter_done + 8'd1 >= iter_target);
  assign final_issue = ~strobe_q & done & (((phase == PHASE_LOAD) & (iter_target == 8'd0))
                                          | ((phase == PHASE_FFT) & last_iteration));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_NONE;
      holding <= 1'b0;
      finished <= 1'b0;
      cmd_half <= 1'b0;
      iter_target <= 8'd0;
      iter_done <= 8'd0;
      iter_count <= 8'd0;
      cmd_valid <= 1'b0;
      cmd_op <= OP_LOAD;
      cmd_abort <= 1'b0;
      stream_start <= 1'b0;
      stream_stop <= 1'b0;
      overrun_set <= 1'b0;
      underrun_set <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      cmd_abort <= 1'b0;
      stream_start <= 1'b0;
      stream_stop <= 1'b0;
      overrun_set <= 1'b0;
      underrun_set <= 1'b0;

      if (strobe_q) begin
        // Output: stream the ready symbol, or cut and mute
        if (ready) begin
          stream_start <= 1'b1;
        end else begin
          stream_stop <= 1'b1;
        end
        finished <= 1'b0;
        if (ready_now) begin
          iter_count <= iter_target;
        end

        // Loop: abandon an unready symbol
        if (abandon) begin
          overrun_set <= 1'b1;
          if (engine_ours) begin
            cmd_abort <= 1'b1;
          end
        end

        // Loop: start the next symbol or skip the period
        holding <= 1'b0;
        phase <= PHASE_NONE;
        if (start) begin
          cmd_half <= take_half;
          iter_target <= latched_iterations;
          iter_done <= 8'd0;
          holding <= 1'b1;
          phase <= PHASE_WAIT;
        end else if (ctrl_run) begin
          underrun_set <= 1'b1;
        end
      end else begin
        case (phase)
          PHASE_WAIT: begin
            if (load_free) begin
              cmd_valid <= 1'b1;
              cmd_op <= OP_LOAD;
              phase <= PHASE_LOAD;
            end
          end
          PHASE_LOAD: begin
            if (done) begin
              cmd_valid <= 1'b1;
              cmd_op <= OP_IFFT;
              if (iter_target == 8'd0) begin
                holding <= 1'b0;
                phase <= PHASE_FINAL;
              end else begin
                phase <= PHASE_IFFT;
              end
            end
          end
          PHASE_IFFT: begin
            if (done) begin
              cmd_valid <= 1'b1;
              cmd_op <= OP_CLIP;
              phase <= PHASE_CLIP;
            end
          end
          PHASE_CLIP: begin
            if (done) begin
              cmd_valid <= 1'b1;
              cmd_op <= OP_FFT;
              phase <= PHASE_FFT;
            end
          end
          PHASE_FFT: begin
            if (done) begin
              iter_done <= iter_done + 8'd1;
              cmd_valid <= 1'b1;
              cmd_op <= OP_IFFT;
              if (last_iteration) begin
                holding <= 1'b0;
                phase <= PHASE_FINAL;
              end else begin
                phase <= PHASE_IFFT;
              end
            end
          end
          PHASE_FINAL: begin
            if (done) begin
              cmd_valid <= 1'b1;
              cmd_op <= OP_POLAR;
              phase <= PHASE_POLAR;
            end
          end
          PHASE_POLAR: begin
            if (done) begin
              finished <= 1'b1;
              iter_count <= iter_target;
              phase <= PHASE_NONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Polar pass throttle
  // A pass that starts while an older symbol streams trails the reader: sample k may be written once
  // stream position 112 + k has been read. A strobe or the end of that stream lifts the limit.
  always_comb begin
    trail_next = trail;
    if (strobe_q || !stream_active) begin
      trail_next = 1'b0;
    end else if (phase == PHASE_FINAL && done) begin
      trail_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail <= 1'b0;
      polar_allow <= ALLOW_ALL;
    end else begin
      trail <= trail_next;
      if (!trail_next) begin
        polar_allow <= ALLOW_ALL;
      end else if (stream_pos > PREFIX) begin
        polar_allow <= stream_pos - PREFIX;
      end else begin
        polar_allow <= 12'd0;
      end
    end
  end

  // Iteration time, from the IFFT command of an iteration to the done of its FFT
  assign iteration_end = ~strobe_q & (phase == PHASE_FFT) & done;
  assign iteration_begin = ~strobe_q & done & (((phase == PHASE_LOAD) & (iter_target != 8'd0))
                                              | ((phase == PHASE_FFT) & ~last_iteration));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= 1'b0;
      iter_timer <= 16'd0;
      iter_cycles <= 16'd0;
    end else begin
      if (iteration_begin) begin
        timing <= 1'b1;
        iter_timer <= 16'd1;
      end else if (strobe_q || iteration_end) begin
        timing <= 1'b0;
      end else if (timing && iter_timer != 16'hFFFF) begin
        iter_timer <= iter_timer + 16'd1;
      end

      if (clear_stats) begin
        iter_cycles <= 16'd0;
      end else if (iteration_end && timing && iter_timer > iter_cycles) begin
        iter_cycles <= iter_timer;
      end
    end
  end

  assign idle = (phase == PHASE_NONE) & ~busy;
  assign streaming = stream_active;

  // Command and loader rules
  assert property (@(posedge clk) disable iff (!rst_n)
    cmd_valid |-> (!busy && !cmd_abort));
  assert property (@(posedge clk) disable iff (!rst_n)
    (take && release_half) |-> (cmd_half != take_half));
  assert property (@(posedge clk) disable iff (!rst_n)
    release_half |-> holding);
  assert property (@(posedge clk) disable iff (!rst_n)
    finished |-> (phase == PHASE_NONE));
  assert property (@(posedge clk) disable iff (!rst_n)
    (!ctrl_run && idle) |=> (phase == PHASE_NONE));

endmodule
