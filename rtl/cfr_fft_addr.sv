// The address generator of the FFT engine turns each issued count into up to four positions
// (legs), one in each bank. From them it makes the per-bank read and write requests, the crossbar
// selects, the twiddle reads of the three multipliers and the tone-store reads of the projection,
// and carries each down the pipeline to its cycle of the butterfly schedule.
module cfr_fft_addr #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   issue,
  input  logic [10:0]            count,
  input  logic [2:0]             stage,
  input  logic                   load,
  input  logic                   inverse,
  input  logic                   forward,
  input  logic                   clip,
  input  logic                   polar,
  input  logic                   radix2,
  input  logic                   project,
  input  logic                   half,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0]       lane_out_write,
  input  logic [10:0]            lane_out_tag,
  output logic [3:0]             rd_req,
  output logic [3:0][8:0]        rd_addr,
  output logic [2:0]             tw_req,
  output logic [2:0][8:0]        tw_addr,
  output logic [3:0][1:0]        leg_bank,
  output logic [2:0][1:0]        tw_quadrant,
  output logic [2:0]             tw_unity,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][10:0] lane_tag,
  output logic                   tone_rd_req,
  output logic [8:0]             tone_rd_addr,
  output logic [7:0]             class_index,
  output logic                   tone_leg0,
  output logic                   tone_leg3,
  output logic [3:0]             wr_req,
  output logic [3:0][8:0]        wr_addr,
  output logic [3:0][1:0]        wr_slot,
  output logic [3:0]             rd_leg_on,
  output logic [3:0][1:0]        rd_leg_bank,
  output logic [3:0]             wr_leg_on,
  output logic [3:0][1:0]        wr_leg_bank
);

  // Leg layouts, numbered for the transforms by the 2-bit field that the legs step through
  localparam logic [2:0] FIELD_9 = 3'd0;
  localparam logic [2:0] FIELD_7 = 3'd1;
  localparam logic [2:0] FIELD_5 = 3'd2;
  localparam logic [2:0] FIELD_3 = 3'd3;
  localparam logic [2:0] FIELD_1 = 3'd4;
  localparam logic [2:0] FIELD_0 = 3'd5;
  localparam logic [2:0] LANE    = 3'd6;
  localparam logic [2:0] POLAR   = 3'd7;

  function automatic logic [10:0] leg_position(input logic [2:0] layout, input logic [10:0] n,
                                               input logic [1:0] leg);
    case (layout)
      FIELD_9: leg_position = {leg, n[8:0]};
      FIELD_7: leg_position = {n[8:7], leg, n[6:0]};
      FIELD_5: leg_position = {n[8:5], leg, n[4:0]};
      FIELD_3: leg_position = {n[8:3], leg, n[2:0]};
      FIELD_1: leg_position = {n[8:1], leg, n[0]};
      FIELD_0: leg_position = {n[8:0], leg};
      LANE:    leg_position = (LANES == 2) ? {n[9:0], leg[0]} : n;
      default: leg_position = {n[1:0], n[3:2], n[5:4], n[7:6], n[9:8], n[10]};
    endcase
  endfunction

  function automatic logic [1:0] bank_of(input logic [10:0] position);
    bank_of = position[10:9] + position[8:7] + position[6:5] + position[4:3] + position[2:1]
              + {position[0], 1'b0};
  endfunction

  // Tone bins of a span-512 count sit on leg 0 (bins 0..127) or leg 3 (bins 1920..2047)
  function automatic logic tone_present(input logic [1:0] n_top);
    tone_present = (n_top[1] == n_top[0]);
  endfunction

  function automatic logic [7:0] tone_of(input logic n_top, input logic [6:0] n_low);
    tone_of = {~n_top, n_low};
  endfunction

  logic [2:0] layout;
  logic [3:0] leg_enable;

  always_comb begin
    if (clip) begin
      layout = LANE;
    end else if (polar) begin
      layout = POLAR;
    end else if (inverse) begin
      layout = stage;
    end else if (forward) begin
      layout = 3'd5 - stage;
    end else begin
      layout = FIELD_9;
    end
  end

  always_comb begin
    if (clip) begin
      leg_enable = (LANES == 2) ? 4'b0011 : 4'b0001;
    end else if (polar) begin
      leg_enable = 4'b0001;
    end else begin
      leg_enable = 4'b1111;
    end
  end

  // Read plan, cycle -2
  logic [3:0][10:0] rd_position;
  logic [3:0]       rd_req_next;
  logic [3:0][8:0]  rd_addr_next;

  always_comb begin
    rd_leg_on = (issue && !load) ? leg_enable : 4'b0000;
    for (int q = 0; q < 4; q++) begin
      rd_position[q] = leg_position(layout, count, 2'(q));
      rd_leg_bank[q] = bank_of(rd_position[q]);
    end
    for (int b = 0; b < 4; b++) begin
      rd_req_next[b] = 1'b0;
      rd_addr_next[b] = '0;
      for (int q = 0; q < 4; q++) begin
        if (rd_leg_on[q] && rd_leg_bank[q] == 2'(b)) begin
          rd_req_next[b] = 1'b1;
          rd_addr_next[b] = rd_addr_next[b] | rd_position[q][10:2];
        end
      end
    end
  end

  // Twiddle exponents, cycle -2
  logic [10:0]      exponent;
  logic [2:0][10:0] tw_exponent;
  logic [2:0]       tw_req_next;
  logic [2:0]       tw_unity_next;
  logic             transform;
  logic [2:0]       tw_held;
  logic [2:0][8:0]  tw_last;
  logic [2:0]       tw_repeat;

  assign transform = inverse || forward;

  always_comb begin
    exponent = '0;
    if (inverse) begin
      case (stage)
        3'd1: exponent[8:7] = count[8:7];
        3'd2: exponent[8:5] = {count[6:5], count[8:7]};
        3'd3: exponent[8:3] = {count[4:3], count[6:5], count[8:7]};
        3'd4: exponent[8:1] = {count[2:1], count[4:3], count[6:5], count[8:7]};
        3'd5: exponent[9:0] = {count[0], 1'b0, count[2:1], count[4:3], count[6:5], count[8:7]};
        default: exponent = '0;
      endcase
    end else begin
      case (stage)
        3'd1: exponent[8] = count[0];
        3'd2: exponent[8:6] = count[2:0];
        3'd3: exponent[8:4] = count[4:0];
        3'd4: exponent[8:2] = count[6:0];
        3'd5: exponent[8:0] = count[8:0];
        default: exponent = '0;
      endcase
    end
  end

  // In radix 2, multiplier 0 takes the first butterfly, 1 passes leg 2 through and 2 takes the
  // second
  always_comb begin
    if (radix2) begin
      tw_exponent[0] = exponent;
      tw_exponent[1] = '0;
      tw_exponent[2] = {exponent[10:9], exponent[8] | inverse, exponent[7:0]};
    end else begin
      tw_exponent[0] = exponent;
      tw_exponent[1] = {exponent[9:0], 1'b0};
      tw_exponent[2] = exponent + {exponent[9:0], 1'b0};
    end
    tw_unity_next = {1'b0, radix2, 1'b0};
    for (int m = 0; m < 3; m++) begin
      tw_repeat[m] = tw_held[m] && (tw_exponent[m][8:0] == tw_last[m]);
    end
    tw_req_next = (issue && transform) ? (~tw_unity_next & ~tw_repeat) : 3'b000;
  end

  // Repeated twiddle reads
  // A twiddle memory's read register keeps the last word read until the next read, so an issue
  // whose entry is the one that its multiplier read last leaves the memory alone. The inverse
  // transform keeps one entry for up to 128 issues in a row. Outside a transform the register port
  // may read and write the tables, so a word counts as held only within one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_held <= '0;
    end else if (flush || !transform) begin
      tw_held <= '0;
    end else begin
      tw_held <= tw_held | tw_req_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 3; m++) begin
      if (tw_req_next[m]) begin
        tw_last[m] <= tw_exponent[m][8:0];
      end
    end
  end

  // Issue pipeline, cycles -1 to 6
  logic [7:0]       valid;
  logic [10:0]      count_m1;
  logic [10:0]      count_0;
  logic [10:0]      count_1;
  logic [10:0]      count_2;
  logic [8:0]       count_3;
  logic [8:0]       count_4;
  logic [8:0]       count_5;
  logic [8:0]       count_6;
  logic [3:0][1:0]  leg_bank_m1;
  logic [3:0][1:0]  leg_bank_0;
  logic [3:0][1:0]  leg_bank_1;
  logic [2:0][2:0]  tw_mode_m1;
  logic [2:0][2:0]  tw_mode_0;
  logic [2:0][2:0]  tw_mode_1;
  logic [2:0][2:0]  tw_mode_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      rd_req <= '0;
      tw_req <= '0;
    end else if (flush) begin
      valid <= '0;
      rd_req <= '0;
      tw_req <= '0;
    end else begin
      valid <= {valid[6:0], issue};
      rd_req <= rd_req_next;
      tw_req <= tw_req_next;
    end
  end

  always_ff @(posedge gclk) begin
    count_m1 <= count;
    count_0 <= count_m1;
    count_1 <= count_0;
    count_2 <= count_1;
    count_3 <= count_2[8:0];
    count_4 <= count_3;
    count_5 <= count_4;
    count_6 <= count_5;
    rd_addr <= rd_addr_next;
    leg_bank_m1 <= rd_leg_bank;
    leg_bank_0 <= leg_bank_m1;
    leg_bank_1 <= leg_bank_0;
    leg_bank <= leg_bank_1;
    for (int m = 0; m < 3; m++) begin
      tw_addr[m] <= tw_exponent[m][8:0];
      tw_mode_m1[m] <= {tw_unity_next[m], tw_exponent[m][10:9]};
    end
    tw_mode_0 <= tw_mode_m1;
    tw_mode_1 <= tw_mode_0;
    tw_mode_2 <= tw_mode_1;
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      tw_quadrant[m] = tw_mode_2[m][1:0];
      tw_unity[m] = tw_mode_2[m][2];
    end
  end

  // Lane feed, cycle 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (flush) begin
      lane_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= valid[3] && (clip || (polar && l == 0));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_tag[l] <= clip ? leg_position(LANE, count_2, 2'(l)) : count_2;
    end
  end

  // Tone store read, cycle 3, and class lookup, cycle 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_rd_req <= 1'b0;
      tone_leg0 <= 1'b0;
      tone_leg3 <= 1'b0;
    end else if (flush) begin
      tone_rd_req <= 1'b0;
      tone_leg0 <= 1'b0;
      tone_leg3 <= 1'b0;
    end else begin
      tone_rd_req <= valid[3] && project && tone_present(count_2[8:7]);
      tone_leg0 <= valid[6] && project && tone_present(count_5[8:7]) && !count_5[8];
      tone_leg3 <= valid[6] && project && tone_present(count_5[8:7]) && count_5[8];
    end
  end

  always_ff @(posedge gclk) begin
    tone_rd_addr <= {half, tone_of(count_2[8], count_2[6:0])};
    class_index <= tone_of(count_5[8], count_5[6:0]);
  end

  // Write plan, cycle 6, from the issue pipeline or from the lanes in the clip pass
  logic [10:0]      wr_count;
  logic [3:0][10:0] wr_position;
  logic [3:0]       wr_req_next;
  logic [3:0][8:0]  wr_addr_next;
  logic [3:0][1:0]  wr_slot_next;

  always_comb begin
    wr_leg_on = '0;
    if (clip) begin
      wr_count = (LANES == 2) ? {1'b0, lane_out_tag[10:1]} : lane_out_tag;
      wr_leg_on[LANES-1:0] = lane_out_valid & lane_out_write;
    end else begin
      wr_count = {2'b00, count_6};
      wr_leg_on = (valid[7] && !polar) ? 4'b1111 : 4'b0000;
    end
    for (int q = 0; q < 4; q++) begin
      wr_position[q] = leg_position(layout, wr_count, 2'(q));
      wr_leg_bank[q] = bank_of(wr_position[q]);
    end
    for (int b = 0; b < 4; b++) begin
      wr_req_next[b] = 1'b0;
      wr_addr_next[b] = '0;
      wr_slot_next[b] = '0;
      for (int q = 0; q < 4; q++) begin
        if (wr_leg_on[q] && wr_leg_bank[q] == 2'(b)) begin
          wr_req_next[b] = 1'b1;
          wr_addr_next[b] = wr_addr_next[b] | wr_position[q][10:2];
          // Radix 2 leaves the first butterfly's difference in slot 2 and the second's sum in 1
          wr_slot_next[b] = wr_slot_next[b] | (radix2 ? {1'(q), 1'(q >> 1)} : 2'(q));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= '0;
    end else if (flush) begin
      wr_req <= '0;
    end else begin
      wr_req <= wr_req_next;
    end
  end

  always_ff @(posedge gclk) begin
    wr_addr <= wr_addr_next;
    wr_slot <= wr_slot_next;
  end

endmodule
