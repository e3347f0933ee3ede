// Register file, tone-class table and table loader, core side of the register port
//
// A request is served once its synchronized level is seen high after having been seen low since the
// core's reset ended, so a request that spans a core reset is never served twice. The access is copied
// from the holding registers at that edge, executed in the next cycle (three more for a twiddle read),
// and answered through response registers without reset and the acknowledge level. Table data goes to
// the three twiddle copies or the class flops only while run is 0 and the sequencer is idle, and the
// table address then steps by one.
module cfr_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        req_level_sync,
  input  logic        hold_we,
  input  logic [5:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] resp_rdata,
  output logic        resp_err,
  output logic        ctrl_run,
  output logic [7:0]  iterations,
  output logic [15:0] clip_peak,
  output logic [15:0] clip_floor,
  output logic [15:0] phase_limit,
  output logic        clear_steps,
  output logic        clear_stats,
  input  logic        idle,
  input  logic        overrun_set,
  input  logic        underrun_set,
  input  logic        frame_err_set,
  input  logic        streaming,
  input  logic        symbol_waiting,
  input  logic [7:0]  iter_count,
  input  logic [15:0] iter_cycles,
  input  logic [31:0] phase_steps,
  input  logic        phase_step,
  input  logic [7:0]  class_index,
  output logic [1:0]  class_value,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata
);

  import cfr_pkg::*;

  logic [4:0]       settle;
  logic             armed;
  logic             serve;
  logic             execute;
  logic [2:0]       read_wait;
  logic             cmd_we;
  logic [5:0]       cmd_addr;
  logic [31:0]      cmd_wdata;
  logic             overrun;
  logic             underrun;
  logic             frame_err;
  logic             phase_alarm;
  logic             status_write;
  logic [9:0]       table_addr;
  logic [255:0][1:0] class_table;
  logic             class_write;
  logic             class_gclk;
  logic             table_open;
  logic             table_twiddle;
  logic             table_access;
  logic             table_write;
  logic             twiddle_read;
  logic             answer;
  logic [31:0]      read_value;
  logic             access_err;
  logic [31:0]      status_value;
  logic [7:0]       iter_max_value;
  logic [3:0]       lanes_value;

  // Request arming
  // A low level counts only once 16 edges have passed since our reset ended. The synchronizer shows
  // its reset value for two of them, and the register port sees a core reset only through its own
  // synchronizer: it drops a request that it forwarded before its copy fell at most four reg_clk edges
  // after the pin fell, and the drop is seen here two edges later, within 97 ns of the pin. Our reset
  // ends two edges after the pin rises, so 16 more edges (134 ns) cover that after any core reset,
  // however short, and such a request is never served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd0;
      armed <= 1'b0;
    end else begin
      settle <= settle + {4'd0, ~settle[4]};
      if (serve) begin
        armed <= 1'b0;
      end else if (settle[4] && !req_level_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign serve = armed & req_level_sync & ~ack_level & ~execute & ~(|read_wait);

  // Access copy
  always_ff @(posedge clk) begin
    if (serve) begin
      cmd_we <= hold_we;
      cmd_addr <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  // Table decode
  assign table_open = ~ctrl_run & idle & (table_addr < 10'(TABLE_CLASS_END));
  assign table_twiddle = (table_addr < 10'(TABLE_TWIDDLE_END));
  assign table_access = execute & (cmd_addr == ADDR_TABLE_DATA) & table_open;
  assign table_write = table_access & cmd_we;
  assign twiddle_read = table_access & ~cmd_we & table_twiddle;

  // Twiddle copies, written together and read from copy 0
  assign tbl_req = table_access & table_twiddle;
  assign tbl_we = cmd_we;
  assign tbl_addr = table_addr[8:0];
  assign tbl_wdata = cmd_wdata;

  // Read mux and refusals
  assign iter_max_value = 8'(ITER_MAX);
  assign lanes_value = 4'(CLIP_LANES);
  assign status_value = {25'd0, phase_alarm, symbol_waiting, streaming, frame_err, underrun, overrun, idle};

  always_comb begin
    read_value = 32'd0;
    access_err = 1'b0;
    case (cmd_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        access_err = cmd_we;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, ctrl_run};
      end
      ADDR_STATUS: begin
        read_value = status_value;
      end
      ADDR_ITERATIONS: begin
        read_value = {24'd0, iterations};
      end
      ADDR_ITER_MAX: begin
        read_value = {24'd0, iter_max_value};
        access_err = cmd_we;
      end
      ADDR_ITER_COUNT: begin
        read_value = {24'd0, iter_count};
        access_err = cmd_we;
      end
      ADDR_ITER_CYCLES: begin
        read_value = {16'd0, iter_cycles};
        access_err = cmd_we;
      end
      ADDR_CLIP_PEAK: begin
        read_value = {16'd0, clip_peak};
      end
      ADDR_CLIP_FLOOR: begin
        read_value = {16'd0, clip_floor};
      end
      ADDR_PHASE_LIMIT: begin
        read_value = {16'd0, phase_limit};
      end
      ADDR_PHASE_STEPS: begin
        read_value = phase_steps;
        access_err = cmd_we;
      end
      ADDR_TABLE_ADDR: begin
        read_value = {22'd0, table_addr};
      end
      ADDR_TABLE_DATA: begin
        read_value = {30'd0, class_table[table_addr[7:0]]};
        access_err = ~table_open;
      end
      ADDR_CONFIG: begin
        read_value = {24'd0, METAL_REV, lanes_value};
        access_err = cmd_we;
      end
      default: begin
        access_err = 1'b1;
      end
    endcase
  end

  // Response
  // The response registers take no reset, so a core reset after the answer cannot change what the
  // register side is about to sample.
  assign answer = (execute & ~twiddle_read) | read_wait[2];

  always_ff @(posedge clk) begin
    if (answer) begin
      if (read_wait[2]) begin
        resp_rdata <= tbl_rdata;
        resp_err <= 1'b0;
      end else if (access_err || cmd_we) begin
        resp_rdata <= 32'd0;
        resp_err <= access_err;
      end else begin
        resp_rdata <= read_value;
        resp_err <= 1'b0;
      end
    end
  end

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      read_wait <= 3'b000;
      ack_level <= 1'b0;
    end else begin
      execute <= serve;
      read_wait <= {read_wait[1:0], twiddle_read};
      if (answer) begin
        ack_level <= 1'b1;
      end else if (!req_level_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      clear_steps <= 1'b0;
      clear_stats <= 1'b0;
      iterations <= 8'(ITER_RESET);
      clip_peak <= 16'hFFFF;
      clip_floor <= 16'h0000;
      phase_limit <= 16'h2000;
      table_addr <= 10'd0;
    end else begin
      clear_steps <= 1'b0;
      clear_stats <= 1'b0;
      if (execute && cmd_we) begin
        case (cmd_addr)
          ADDR_CTRL: begin
            ctrl_run <= cmd_wdata[0];
            clear_steps <= cmd_wdata[1];
            clear_stats <= cmd_wdata[2];
          end
          ADDR_ITERATIONS: begin
            iterations <= cmd_wdata[7:0];
          end
          ADDR_CLIP_PEAK: begin
            clip_peak <= cmd_wdata[15:0];
          end
          ADDR_CLIP_FLOOR: begin
            clip_floor <= cmd_wdata[15:0];
          end
          ADDR_PHASE_LIMIT: begin
            phase_limit <= cmd_wdata[15:0];
          end
          ADDR_TABLE_ADDR: begin
            table_addr <= cmd_wdata[9:0];
          end
          default: begin
          end
        endcase
      end
      if (table_write) begin
        table_addr <= table_addr + 10'd1;
      end
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  // The phase alarm takes every step that the output stage sees over the limit, also those that
  // PHASE_STEPS can't count (saturated, or a clear_steps in the same cycle). Its flop has an enable
  // of its own and no clock gate, so it takes a step whatever the register file is doing.
  assign status_write = execute & cmd_we & (cmd_addr == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      underrun <= 1'b0;
      frame_err <= 1'b0;
      phase_alarm <= 1'b0;
    end else begin
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (status_write && cmd_wdata[1]) begin
        overrun <= 1'b0;
      end
      if (underrun_set) begin
        underrun <= 1'b1;
      end else if (status_write && cmd_wdata[2]) begin
        underrun <= 1'b0;
      end
      if (frame_err_set) begin
        frame_err <= 1'b1;
      end else if (status_write && cmd_wdata[3]) begin
        frame_err <= 1'b0;
      end
      if (phase_step) begin
        phase_alarm <= 1'b1;
      end else if (status_write && cmd_wdata[6]) begin
        phase_alarm <= 1'b0;
      end
    end
  end

  // Tone classes
  // The table changes only while it is loaded, so its registers take the clock only on a write to
  // it. Each entry keeps its own enable behind the gate.
  assign class_write = table_write & ~table_twiddle;

  cfr_clock_gate u_class_gate (
    .clk(clk),
    .enable(class_write | test_mode),
    .test_enable(scan_en),
    .gclk(class_gclk)
  );

  always_ff @(posedge class_gclk or negedge rst_n) begin
    if (!rst_n) begin
      class_table <= '0;
    end else if (class_write) begin
      class_table[table_addr[7:0]] <= cmd_wdata[1:0];
    end
  end

  assign class_value = class_table[class_index];

  // Table and handshake rules
  assert property (@(posedge clk) disable iff (!rst_n)
    tbl_req |-> (!ctrl_run && idle));
  assert property (@(posedge clk) disable iff (!rst_n)
    table_write |-> (!ctrl_run && idle));
  assert property (@(posedge clk) disable iff (!rst_n)
    (!ack_level && !answer) |=> !ack_level);
  assert property (@(posedge clk) disable iff (!rst_n)
    serve |-> (settle[4] && !execute && read_wait == 3'b000));
  assert property (@(posedge clk) disable iff (!rst_n)
    (execute || read_wait != 3'b000) |-> $onehot({execute, read_wait}));

endmodule
