// Spikenard-CFR tone-reservation crest limiter
module cfr_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [31:0] frm_data,
  input  logic        frm_last,
  input  logic        sym_strobe,
  output logic        mod_valid,
  output logic [15:0] mod_env,
  output logic [15:0] mod_phase,
  output logic        mod_first,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import cfr_pkg::*;

  localparam int LANES = CLIP_LANES;

  logic rst_n;

  // Register port crossing
  logic        req_level;
  logic        req_level_sync;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] resp_rdata;
  logic        resp_err;

  // Register file outputs
  logic        ctrl_run;
  logic [7:0]  iterations;
  logic [15:0] clip_peak;
  logic [15:0] clip_floor;
  logic [15:0] phase_limit;
  logic        clear_steps;
  logic        clear_stats;
  logic [7:0]  class_index;
  logic [1:0]  class_value;
  logic        tbl_req;
  logic        tbl_we;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;

  // Status
  logic        idle;
  logic        overrun_set;
  logic        underrun_set;
  logic        frame_err;
  logic        streaming;
  logic        full_waiting;
  logic [7:0]  iter_count;
  logic [15:0] iter_cycles;
  logic [31:0] phase_steps;
  logic        phase_step;

  // Engine command port
  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic        cmd_half;
  logic        cmd_abort;
  logic        engine_busy;
  logic        engine_done;
  logic [11:0] polar_count;
  logic [11:0] polar_allow;

  // Banks
  logic [3:0]        bank_rd_req;
  logic [3:0][8:0]   bank_rd_addr;
  logic [3:0][31:0]  bank_rd_data;
  logic [3:0]        bank_wr_req;
  logic [3:0][8:0]   bank_wr_addr;
  logic [3:0][31:0]  bank_wr_data;

  // Twiddle copies
  logic [2:0]        tw_req;
  logic [2:0][8:0]   tw_addr;
  logic [2:0][31:0]  tw_rdata;
  logic [2:0]        tw_mem_req;
  logic [2:0]        tw_mem_we;
  logic [2:0][8:0]   tw_mem_addr;

  // Tone store
  logic        tone_own;
  logic        tone_rd_req;
  logic [8:0]  tone_rd_addr;
  logic [31:0] tone_rd_data;
  logic        tone_mem_req;
  logic        tone_mem_we;
  logic [8:0]  tone_mem_addr;
  logic [31:0] tone_mem_wdata;
  logic [31:0] tone_mem_rdata;

  // Loader handshake
  logic        take;
  logic        take_half;
  logic        release_half;

  // Clipper lanes
  logic [LANES-1:0]        lane_in_valid;
  logic [LANES-1:0][31:0]  lane_in_data;
  logic [LANES-1:0][10:0]  lane_in_tag;
  logic                    lane_polar;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0][31:0]  lane_out_data;
  logic [LANES-1:0][10:0]  lane_out_tag;
  logic [LANES-1:0]        lane_out_write;

  // Output stage
  logic        stream_start;
  logic        stream_stop;
  logic        stream_active;
  logic [11:0] stream_pos;
  logic        polar_wr_valid;
  logic [10:0] polar_wr_index;
  logic [31:0] polar_wr_data;
  logic        reader_wait;
  logic        polar_in_flight;
  logic [1:0]        polar_req;
  logic [1:0]        polar_we;
  logic [1:0][9:0]   polar_addr;
  logic [1:0][63:0]  polar_wdata;
  logic [1:0][63:0]  polar_wmask;
  logic [1:0][63:0]  polar_rdata;
  logic [1:0][63:0]  pair_rdata;
  logic [63:0]       wide_rdata;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  cfr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n),
    .chain_n()
  );

  // Register port, reg_clk side
  cfr_reg_port u_reg_port (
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

  // Registers and tables
  cfr_reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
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
    .frame_err_set(frame_err),
    .streaming(streaming),
    .symbol_waiting(full_waiting),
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

  // Sequencer
  cfr_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(rst_n),
    .sym_strobe(sym_strobe),
    .ctrl_run(ctrl_run),
    .iterations(iterations),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_half(cmd_half),
    .cmd_abort(cmd_abort),
    .busy(engine_busy),
    .done(engine_done),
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

  // Spectrum loader and tone store
  cfr_loader u_loader (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_last(frm_last),
    .mem_req(tone_mem_req),
    .mem_we(tone_mem_we),
    .mem_addr(tone_mem_addr),
    .mem_wdata(tone_mem_wdata),
    .mem_rdata(tone_mem_rdata),
    .tone_own(tone_own),
    .tone_rd_req(tone_rd_req),
    .tone_rd_addr(tone_rd_addr),
    .tone_rd_data(tone_rd_data),
    .take(take),
    .take_half(take_half),
    .full_waiting(full_waiting),
    .release_half(release_half),
    .cmd_abort(cmd_abort),
    .frame_err(frame_err)
  );

  cfr_table_mem u_tone (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tone_mem_req),
    .we(tone_mem_we),
    .addr(tone_mem_addr),
    .wdata(tone_mem_wdata),
    .rdata(tone_mem_rdata)
  );

  // FFT engine
  cfr_fft_engine u_engine (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_half(cmd_half),
    .cmd_abort(cmd_abort),
    .busy(engine_busy),
    .done(engine_done),
    .bank_rd_req(bank_rd_req),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .bank_wr_req(bank_wr_req),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .tw_req(tw_req),
    .tw_addr(tw_addr),
    .tw_rdata(tw_rdata),
    .tone_own(tone_own),
    .tone_rd_req(tone_rd_req),
    .tone_rd_addr(tone_rd_addr),
    .tone_rd_data(tone_rd_data),
    .class_index(class_index),
    .class_value(class_value),
    .lane_in_valid(lane_in_valid),
    .lane_in_data(lane_in_data),
    .lane_in_tag(lane_in_tag),
    .lane_polar(lane_polar),
    .lane_out_valid(lane_out_valid),
    .lane_out_data(lane_out_data),
    .lane_out_tag(lane_out_tag),
    .lane_out_write(lane_out_write),
    .polar_wr_valid(polar_wr_valid),
    .polar_wr_index(polar_wr_index),
    .polar_wr_data(polar_wr_data),
    .polar_allow(polar_allow),
    .reader_wait(reader_wait),
    .polar_count(polar_count),
    .polar_in_flight(polar_in_flight)
  );

  // Working banks
  cfr_bank_mem u_bank0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_req(bank_rd_req[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0]),
    .wr_req(bank_wr_req[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0])
  );

  cfr_bank_mem u_bank1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_req(bank_rd_req[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1]),
    .wr_req(bank_wr_req[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1])
  );

  cfr_bank_mem u_bank2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_req(bank_rd_req[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2]),
    .wr_req(bank_wr_req[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2])
  );

  cfr_bank_mem u_bank3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_req(bank_rd_req[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3]),
    .wr_req(bank_wr_req[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3])
  );

  // Twiddle copies, shared with the table loader while the engine rests
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      tw_mem_req[m] = engine_busy ? tw_req[m] : tbl_req;
      tw_mem_we[m] = engine_busy ? 1'b0 : tbl_we;
      tw_mem_addr[m] = engine_busy ? tw_addr[m] : tbl_addr;
    end
  end

  assign tbl_rdata = tw_rdata[0];

  cfr_table_mem u_twiddle0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tw_mem_req[0]),
    .we(tw_mem_we[0]),
    .addr(tw_mem_addr[0]),
    .wdata(tbl_wdata),
    .rdata(tw_rdata[0])
  );

  cfr_table_mem u_twiddle1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tw_mem_req[1]),
    .we(tw_mem_we[1]),
    .addr(tw_mem_addr[1]),
    .wdata(tbl_wdata),
    .rdata(tw_rdata[1])
  );

  cfr_table_mem u_twiddle2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(tw_mem_req[2]),
    .we(tw_mem_we[2]),
    .addr(tw_mem_addr[2]),
    .wdata(tbl_wdata),
    .rdata(tw_rdata[2])
  );

  // Clipper
  cfr_clipper u_clipper (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .peak(clip_peak),
    .floor(clip_floor),
    .polar(lane_polar),
    .in_valid(lane_in_valid),
    .in_data(lane_in_data),
    .in_tag(lane_in_tag),
    .out_valid(lane_out_valid),
    .out_data(lane_out_data),
    .out_tag(lane_out_tag),
    .out_write(lane_out_write)
  );

  // Output stage and polar store
  cfr_output u_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .mod_valid(mod_valid),
    .mod_env(mod_env),
    .mod_phase(mod_phase),
    .mod_first(mod_first),
    .phase_limit(phase_limit),
    .clear_steps(clear_steps),
    .phase_steps(phase_steps),
    .phase_step(phase_step),
    .stream_active(stream_active),
    .stream_pos(stream_pos),
    .polar_wr_valid(polar_wr_valid),
    .polar_wr_index(polar_wr_index),
    .polar_wr_data(polar_wr_data),
    .polar_in_flight(polar_in_flight),
    .reader_wait(reader_wait),
    .polar_req(polar_req),
    .polar_we(polar_we),
    .polar_addr(polar_addr),
    .polar_wdata(polar_wdata),
    .polar_wmask(polar_wmask),
    .polar_rdata(polar_rdata)
  );

  // The product's file list gives either the 512x64 pair or the 1024x64 store, and a stand-in
  // without cells for the other, so that each keeps its instance names.
  cfr_polar_mem u_polar0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(polar_req[0]),
    .we(polar_we[0]),
    .addr(polar_addr[0][8:0]),
    .wdata(polar_wdata[0]),
    .wmask(polar_wmask[0]),
    .rdata(pair_rdata[0])
  );

  cfr_polar_mem u_polar1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(polar_req[1]),
    .we(polar_we[1]),
    .addr(polar_addr[1][8:0]),
    .wdata(polar_wdata[1]),
    .wmask(polar_wmask[1]),
    .rdata(pair_rdata[1])
  );

  cfr_polar_wide u_polar (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(polar_req[0]),
    .we(polar_we[0]),
    .addr(polar_addr[0]),
    .wdata(polar_wdata[0]),
    .wmask(polar_wmask[0]),
    .rdata(wide_rdata)
  );

  assign polar_rdata = (POLAR_MACROS == 1) ? {64'd0, wide_rdata} : pair_rdata;

endmodule
