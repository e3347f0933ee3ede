// The FFT engine runs the inverse and forward transforms and the load, clip and polar passes over
// the four working banks. A transform is six stages of 512 issue cycles, one radix-4 butterfly
// (or two radix-2) a cycle, and each stage drains its 9-cycle pipeline before the next one reads.
// The load pass writes the tone points, the clip and polar passes stream positions through the
// clipper lanes, and the forward transform's last stage writes through the projection.
module cfr_fft_engine #(
  parameter int LANES = cfr_pkg::CLIP_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic                   cmd_half,
  input  logic                   cmd_abort,
  output logic                   busy,
  output logic                   done,
  output logic [3:0]             bank_rd_req,
  output logic [3:0][8:0]        bank_rd_addr,
  input  logic [3:0][31:0]       bank_rd_data,
  output logic [3:0]             bank_wr_req,
  output logic [3:0][8:0]        bank_wr_addr,
  output logic [3:0][31:0]       bank_wr_data,
  output logic [2:0]             tw_req,
  output logic [2:0][8:0]        tw_addr,
  input  logic [2:0][31:0]       tw_rdata,
  output logic                   tone_own,
  output logic                   tone_rd_req,
  output logic [8:0]             tone_rd_addr,
  input  logic [31:0]            tone_rd_data,
  output logic [7:0]             class_index,
  input  logic [1:0]             class_value,
  output logic [LANES-1:0]       lane_in_valid,
  output logic [LANES-1:0][31:0] lane_in_data,
  output logic [LANES-1:0][10:0] lane_in_tag,
  output logic                   lane_polar,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][31:0] lane_out_data,
  input  logic [LANES-1:0][10:0] lane_out_tag,
  input  logic [LANES-1:0]       lane_out_write,
  output logic                   polar_wr_valid,
  output logic [10:0]            polar_wr_index,
  output logic [31:0]            polar_wr_data,
  input  logic [11:0]            polar_allow,
  input  logic                   reader_wait,
  output logic [11:0]            polar_count,
  output logic                   polar_in_flight
);

  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_IFFT  = 3'd1;
  localparam logic [2:0] OP_CLIP  = 3'd2;
  localparam logic [2:0] OP_FFT   = 3'd3;
  localparam logic [2:0] OP_POLAR = 3'd4;

  localparam logic [10:0] LAST_LANE_COUNT = 11'(2048 / LANES - 1);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  stage;
  logic        half;
  logic [10:0] count;
  logic [3:0]  drain_tick;
  logic [11:0] out_count;
  logic        out_last;
  logic        gclk;

  // Operation and stage configuration, registered so the data path sees no decode
  logic load;
  logic inverse;
  logic forward;
  logic clip;
  logic polar;
  logic radix2;
  logic shift;
  logic project;
  logic transform;
  logic lanes;
  logic start;

  assign transform = inverse || forward;
  assign lanes = clip || polar;
  assign start = cmd_valid && state == IDLE && cmd_op <= OP_POLAR;

  // Issue and stage control
  logic [10:0] last_count;
  logic        issue;
  logic        stage_end;
  logic        next_stage;
  logic        finish;

  always_comb begin
    if (clip) begin
      last_count = LAST_LANE_COUNT;
    end else if (polar) begin
      last_count = 11'd2047;
    end else begin
      last_count = 11'd511;
    end
    issue = (state == ISSUE) && (!polar || ({1'b0, count} < polar_allow && !reader_wait));
    stage_end = (state == DRAIN) && !lanes && drain_tick == 4'd8;
    next_stage = stage_end && transform && stage != 3'd5;
    finish = (stage_end && !next_stage) || (state == DRAIN && lanes && out_last);
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= '0;
      half <= 1'b0;
      count <= '0;
      drain_tick <= '0;
      done <= 1'b0;
      tone_own <= 1'b0;
      lane_polar <= 1'b0;
    end else begin
      done <= 1'b0;
      if (cmd_abort) begin
        state <= IDLE;
        tone_own <= 1'b0;
        lane_polar <= 1'b0;
      end else begin
        case (state)
          ISSUE: begin
            if (issue) begin
              count <= count + 11'd1;
              if (count == last_count) begin
                state <= DRAIN;
                drain_tick <= '0;
              end
            end
          end
          DRAIN: begin
            drain_tick <= drain_tick + 4'd1;
            if (next_stage) begin
              state <= ISSUE;
              stage <= stage + 3'd1;
              count <= '0;
              tone_own <= forward && stage == 3'd4;
            end
            if (finish) begin
              state <= IDLE;
              done <= 1'b1;
              tone_own <= 1'b0;
              lane_polar <= 1'b0;
            end
          end
          default: ;
        endcase
      end
      if (start) begin
        state <= ISSUE;
        half <= cmd_half;
        stage <= '0;
        count <= '0;
        tone_own <= (cmd_op == OP_LOAD);
        lane_polar <= (cmd_op == OP_POLAR);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      inverse <= 1'b0;
      forward <= 1'b0;
      clip <= 1'b0;
      polar <= 1'b0;
      radix2 <= 1'b0;
      shift <= 1'b0;
      project <= 1'b0;
    end else if (start) begin
      load <= (cmd_op == OP_LOAD);
      inverse <= (cmd_op == OP_IFFT);
      forward <= (cmd_op == OP_FFT);
      clip <= (cmd_op == OP_CLIP);
      polar <= (cmd_op == OP_POLAR);
      radix2 <= (cmd_op == OP_FFT);
      shift <= (cmd_op != OP_FFT);
      project <= (cmd_op == OP_LOAD);
    end else if (next_stage) begin
      radix2 <= inverse && stage == 3'd4;
      shift <= 1'b1;
      project <= forward && stage == 3'd4;
    end
  end

  // Lane outputs taken, for the end of the clip and polar passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      out_last <= 1'b0;
    end else if (start) begin
      out_count <= '0;
      out_last <= 1'b0;
    end else begin
      out_last <= busy && lanes && lane_out_valid[0]
                  && out_count == (clip ? 12'(LAST_LANE_COUNT) : 12'd2047);
      if (busy && lanes && lane_out_valid[0]) begin
        out_count <= out_count + 12'd1;
      end
    end
  end

  // Data path clock
  cfr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | test_mode),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Addresses and control pipeline
  logic [3:0]       wr_req;
  logic [3:0][1:0]  leg_bank;
  logic [2:0][1:0]  tw_quadrant;
  logic [2:0]       tw_unity;
  logic             tone_leg0;
  logic             tone_leg3;
  logic [3:0][1:0]  wr_slot;
  logic [3:0]       rd_leg_on;
  logic [3:0][1:0]  rd_leg_bank;
  logic [3:0]       wr_leg_on;
  logic [3:0][1:0]  wr_leg_bank;

  cfr_fft_addr #(
    .LANES(LANES)
  ) u_addr (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(cmd_abort),
    .issue(issue),
    .count(count),
    .stage(stage),
    .load(load),
    .inverse(inverse),
    .forward(forward),
    .clip(clip),
    .polar(polar),
    .radix2(radix2),
    .project(project),
    .half(half),
    .lane_out_valid(lane_out_valid),
    .lane_out_write(lane_out_write),
    .lane_out_tag(lane_out_tag[0]),
    .rd_req(bank_rd_req),
    .rd_addr(bank_rd_addr),
    .tw_req(tw_req),
    .tw_addr(tw_addr),
    .leg_bank(leg_bank),
    .tw_quadrant(tw_quadrant),
    .tw_unity(tw_unity),
    .lane_valid(lane_in_valid),
    .lane_tag(lane_in_tag),
    .tone_rd_req(tone_rd_req),
    .tone_rd_addr(tone_rd_addr),
    .class_index(class_index),
    .tone_leg0(tone_leg0),
    .tone_leg3(tone_leg3),
    .wr_req(wr_req),
    .wr_addr(bank_wr_addr),
    .wr_slot(wr_slot),
    .rd_leg_on(rd_leg_on),
    .rd_leg_bank(rd_leg_bank),
    .wr_leg_on(wr_leg_on),
    .wr_leg_bank(wr_leg_bank)
  );

  // Read crossbar, cycle 2, and write crossbar, cycle 7
  logic [3:0][31:0] legs;
  logic [3:0][31:0] slots;
  logic [3:0][31:0] projected;

  cfr_bank_xbar u_xbar (
    .clk(gclk),
    .bank_data(bank_rd_data),
    .leg_bank(leg_bank),
    .legs(legs),
    .slots(projected),
    .bank_slot(wr_slot),
    .bank_wr_data(bank_wr_data)
  );

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_in_data[l] = legs[l];
    end
  end

  // Twiddles, cycle 2, and multipliers, cycles 3 and 4
  logic [2:0][31:0] twiddle;
  logic [2:0]       twiddle_unity;
  logic [3:0][31:0] multiplied;
  logic [31:0]      leg0_delay;

  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    cfr_twiddle u_twiddle (
      .clk(gclk),
      .entry(tw_rdata[m]),
      .quadrant(tw_quadrant[m]),
      .inverse(inverse),
      .unity(tw_unity[m]),
      .twiddle(twiddle[m]),
      .twiddle_unity(twiddle_unity[m])
    );

    cfr_cmul u_cmul (
      .clk(gclk),
      .sample(legs[m + 1]),
      .twiddle(twiddle[m]),
      .unity(twiddle_unity[m]),
      .product(multiplied[m + 1])
    );
  end

  always_ff @(posedge gclk) begin
    leg0_delay <= legs[0];
    multiplied[0] <= leg0_delay;
  end

  // Butterfly, cycles 5 and 6
  logic [3:0][31:0] sums;

  cfr_butterfly u_butterfly (
    .clk(gclk),
    .radix2(radix2),
    .inverse(inverse),
    .shift(shift),
    .legs(multiplied),
    .slots(sums)
  );

  // Write registers, from the butterfly or from the lanes in the clip pass
  for (genvar q = 0; q < 4; q++) begin : g_slot
    if (q < LANES) begin : g_lane
      always_ff @(posedge gclk) begin
        slots[q] <= clip ? lane_out_data[q] : sums[q];
      end
    end else begin : g_sum
      always_ff @(posedge gclk) begin
        slots[q] <= sums[q];
      end
    end
  end

  // Projection, cycle 7
  cfr_projection u_projection (
    .clk(gclk),
    .project(project),
    .keep_reserved(forward),
    .tone_leg0(tone_leg0),
    .tone_leg3(tone_leg3),
    .class_value(class_value),
    .tone_data(tone_rd_data),
    .slots(slots),
    .projected(projected)
  );

  // Nothing reaches a bank or the polar store from the abort cycle on
  assign bank_wr_req = wr_req & {4{~cmd_abort}};

  // Polar store writes
  logic polar_wr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_wr_q <= 1'b0;
      polar_count <= '0;
    end else begin
      polar_wr_q <= busy && polar && lane_out_valid[0] && !cmd_abort;
      if (start && cmd_op == OP_POLAR) begin
        polar_count <= '0;
      end else if (polar_wr_valid) begin
        polar_count <= polar_count + 12'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    polar_wr_index <= lane_out_tag[0];
    polar_wr_data <= lane_out_data[0];
  end

  assign polar_wr_valid = polar_wr_q && !cmd_abort;

  // Pass samples issued and not yet written. The count wraps to zero as the pass starts to drain,
  // when all 2,048 samples have been issued.
  logic [11:0] polar_issued;

  assign polar_issued = (state == DRAIN) ? 12'd2048 : {1'b0, count};
  assign polar_in_flight = busy && polar && polar_issued != polar_count;

  // Schedule checks

  // Write-back lands 9 cycles after the read address, requested in cycle 7 and written at the end
  // of cycle 8
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(bank_rd_req[b] && transform, 8)
      && !(cmd_abort || $past(cmd_abort, 1) || $past(cmd_abort, 2) || $past(cmd_abort, 3)
           || $past(cmd_abort, 4) || $past(cmd_abort, 5) || $past(cmd_abort, 6)
           || $past(cmd_abort, 7) || $past(cmd_abort, 8))
      |-> bank_wr_req[b] && bank_wr_addr[b] == $past(bank_rd_addr[b], 8));

    assert property (@(posedge clk) disable iff (!rst_n)
      bank_wr_req[b] && transform |-> $past(bank_rd_req[b], 8));
  end

  // No two legs on one bank
  function automatic logic banks_distinct(input logic [3:0] on, input logic [3:0][1:0] bank);
    banks_distinct = 1'b1;
    for (int q = 0; q < 4; q++) begin
      for (int r = q + 1; r < 4; r++) begin
        if (on[q] && on[r] && bank[q] == bank[r]) begin
          banks_distinct = 1'b0;
        end
      end
    end
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) banks_distinct(rd_leg_on, rd_leg_bank));
  assert property (@(posedge clk) disable iff (!rst_n) banks_distinct(wr_leg_on, wr_leg_bank));

  // Clip lanes run in step, so lane 0's tag places every lane
  for (genvar l = 1; l < LANES; l++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n)
      lane_out_valid[l] |-> lane_out_valid[0] && lane_out_tag[l] == (lane_out_tag[0] | 11'(l)));

    assert property (@(posedge clk) disable iff (!rst_n) clip && lane_out_valid[0] |-> lane_out_valid[l]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) tone_rd_req |-> tone_own);
  assert property (@(posedge clk) disable iff (!rst_n) polar_wr_valid |-> polar);

  // A finished polar pass wrote every sample of the symbol once
  assert property (@(posedge clk) disable iff (!rst_n) done && polar |-> polar_count == 12'd2048)
    else $error("polar pass finished with %0d writes", $sampled(polar_count));

endmodule
