// Output stage: streams the finished symbol from the polar store
// A stream is 2,160 samples, prefix first, one every 320 cycles from 62 cycles
// after stream_start, and the reader fetches each sample once the one before
// it has gone out. Engine writes always take their macro, so a waiting read
// holds reader_wait high and takes the first cycle its macro is free. With a
// single polar macro that is the first cycle with no pass sample in flight,
// and never a cycle in which a stream starts or stops. Phase steps over the
// limit are counted on the way out, and each is shown to the register file
// for its phase alarm.
module cfr_output (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  stream_start,
  input  logic                  stream_stop,
  output logic                  mod_valid,
  output logic [15:0]           mod_env,
  output logic [15:0]           mod_phase,
  output logic                  mod_first,
  input  logic [15:0]           phase_limit,
  input  logic                  clear_steps,
  output logic [31:0]           phase_steps,
  output logic                  phase_step,
  output logic                  stream_active,
  output logic [11:0]           stream_pos,
  input  logic                  polar_wr_valid,
  input  logic [10:0]           polar_wr_index,
  input  logic [31:0]           polar_wr_data,
  input  logic                  polar_in_flight,
  output logic                  reader_wait,
  output logic [1:0]            polar_req,
  output logic [1:0]            polar_we,
  output logic [1:0][9:0]       polar_addr,
  output logic [1:0][63:0]      polar_wdata,
  output logic [1:0][63:0]      polar_wmask,
  input  logic [1:0][63:0]      polar_rdata
);

  localparam int STREAM_LEN = cfr_pkg::STREAM_LEN;
  localparam int SPACING = cfr_pkg::SAMPLE_SPACING;
  localparam logic [10:0] PREFIX_START = 11'(cfr_pkg::N_POINTS - cfr_pkg::PREFIX_LEN);

  // Edges from stream_start to the first sample, less the one that loads the timer
  localparam logic [8:0] FIRST_DELAY = 9'd60;

  // Cycles from a read's issue to its sample's slot: three for the 512x64 pair, four for the
  // 1024x64, whose read is captured one cycle later
  localparam logic [8:0] READ_LEAD = (cfr_pkg::POLAR_MACROS == 1) ? 9'd4 : 9'd3;

  logic        gclk;
  logic        active_q;
  logic        pending_q;
  logic [8:0]  timer_q;
  logic [11:0] issued_q;
  logic        read_macro_q;
  logic        read_odd_q;
  logic        step_check_q;
  logic        over_q;

  // Clock gate
  logic busy;

  assign busy = active_q | mod_valid | step_check_q | over_q;

  cfr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stream_start | clear_steps | busy | test_mode),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Reader: stream sample j is body sample (j + 1936) mod 2048
  logic [10:0] body_index;
  logic        port_busy;
  logic        issue;

  assign body_index = issued_q[10:0] + PREFIX_START;
  assign issue = pending_q & ~port_busy;
  assign reader_wait = pending_q;

  if (cfr_pkg::POLAR_MACROS == 1) begin : g_single
    // One port for the pass and the reader. A read issued while a stream starts would be followed
    // by the new stream's first read in the next cycle, the macro's idle cycle, so it waits.
    assign port_busy = polar_in_flight | polar_wr_valid | stream_start | stream_stop;

    assign polar_req = {1'b0, polar_wr_valid | issue};
    assign polar_we = {1'b0, polar_wr_valid};
    assign polar_addr[0] = polar_wr_valid ? polar_wr_index[10:1] : body_index[10:1];
    assign polar_addr[1] = '0;
    assign polar_wdata[0] = {polar_wr_data, polar_wr_data};
    assign polar_wdata[1] = '0;
    assign polar_wmask[0] = polar_wr_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign polar_wmask[1] = '0;

    // No pass write in a read cycle or in the idle cycle after it
    assert property (@(posedge clk) disable iff (!rst_n) issue |-> !polar_wr_valid)
      else $error("polar write in a read cycle");
    assert property (@(posedge clk) disable iff (!rst_n) $past(issue) |-> !polar_wr_valid)
      else $error("polar write in the cycle after a read");
  end else begin : g_pair
    // The write takes its macro, and the other is free for the reader
    assign port_busy = polar_wr_valid & (polar_wr_index[10] == body_index[10]);

    for (genvar macro = 0; macro < 2; macro++) begin : port
      logic write_here;
      logic read_here;

      assign write_here = polar_wr_valid & (polar_wr_index[10] == 1'(macro));
      assign read_here = issue & (body_index[10] == 1'(macro));

      assign polar_req[macro] = write_here | read_here;
      assign polar_we[macro] = write_here;
      assign polar_addr[macro] = {1'b0, write_here ? polar_wr_index[9:1] : body_index[9:1]};
      assign polar_wdata[macro] = {polar_wr_data, polar_wr_data};
      assign polar_wmask[macro] = polar_wr_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // Slot timer and stream state
  logic emit;
  logic last;

  assign emit = active_q & (timer_q == '0);
  assign last = issued_q == 12'(STREAM_LEN);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pending_q <= 1'b0;
      timer_q <= '0;
      issued_q <= '0;
      read_macro_q <= 1'b0;
      read_odd_q <= 1'b0;
    end else if (stream_start) begin
      active_q <= 1'b1;
      pending_q <= 1'b1;
      timer_q <= FIRST_DELAY;
      issued_q <= '0;
    end else if (stream_stop) begin
      active_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (emit) begin
        timer_q <= 9'(SPACING - 1);
        active_q <= ~last;
        pending_q <= ~last;
      end else if (active_q) begin
        timer_q <= timer_q - 9'd1;
      end
      if (issue) begin
        pending_q <= 1'b0;
        issued_q <= issued_q + 12'd1;
        read_macro_q <= body_index[10];
        read_odd_q <= body_index[0];
      end
    end
  end

  assign stream_active = active_q;
  assign stream_pos = issued_q;

  // Modulator outputs, zero between samples
  logic [31:0] read_sample;

  logic [63:0] read_word;

  assign read_word = (cfr_pkg::POLAR_MACROS == 1) ? polar_rdata[0] : polar_rdata[read_macro_q];
  assign read_sample = read_odd_q ? read_word[63:32] : read_word[31:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mod_valid <= 1'b0;
      mod_env <= '0;
      mod_phase <= '0;
      mod_first <= 1'b0;
    end else if (emit & ~stream_start & ~stream_stop) begin
      mod_valid <= 1'b1;
      mod_env <= read_sample[31:16];
      mod_phase <= read_sample[15:0];
      mod_first <= issued_q == 12'd1;
    end else begin
      mod_valid <= 1'b0;
      mod_env <= '0;
      mod_phase <= '0;
      mod_first <= 1'b0;
    end
  end

  // Phase step: difference to the previous sample of the same stream
  logic        [15:0] last_phase_q;
  logic signed [15:0] step_q;

  always_ff @(posedge gclk) begin
    if (mod_valid) begin
      last_phase_q <= mod_phase;
      step_q <= mod_phase - last_phase_q;
    end
  end

  // |d| > limit, with d >= 0 and d < 0 compared side by side
  logic signed [17:0] step_limit_sum;
  logic               step_over;

  assign step_limit_sum = 18'(step_q) + 18'($signed({1'b0, phase_limit}));
  assign step_over = (step_q < 0) ? (step_limit_sum < 0) : (17'(step_q) > $signed({1'b0, phase_limit}));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_check_q <= 1'b0;
      over_q <= 1'b0;
    end else begin
      step_check_q <= mod_valid & ~mod_first;
      over_q <= step_check_q & step_over;
    end
  end

  // The step that the count takes, whether or not the count can take it
  assign phase_step = over_q;

  // Saturating count; a clear in the same cycle wins
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_steps <= '0;
    end else if (clear_steps) begin
      phase_steps <= '0;
    end else if (over_q & ~&phase_steps) begin
      phase_steps <= phase_steps + 32'd1;
    end
  end

  // Reader rules
  assert property (@(posedge clk) disable iff (!rst_n)
                   issue & active_q & ~stream_start & ~stream_stop |-> timer_q >= READ_LEAD)
    else $error("polar read issued too late for its slot");
  assert property (@(posedge clk) disable iff (!rst_n) emit |-> !pending_q)
    else $error("sample slot reached before its read");

endmodule
