// Register port, reg_clk side of the crossing
//
// One access at a time is put into holding registers and forwarded to the core as a request level,
// and the requester gets reg_ack once the synchronized core acknowledge comes back with the response.
// The core's reset state is caught by a chain that asserts at once with the raw core reset, so that a
// pulse shorter than a reg_clk period is seen, and the chain's output passes a two-stage synchronizer
// before any register of this domain reads it: every register takes the same value at the same edge.
// Every access pending or arriving while the synchronized state is asserted ends locally with reg_err.
// After either reset the port waits eight cycles and for a low acknowledge before it forwards again,
// and it refuses TABLE_DATA writes after its own reset until a TABLE_ADDR write has completed.
module cfr_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic        req_level,
  output logic        hold_we,
  output logic [5:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err
);

  import cfr_pkg::*;

  logic       rst_n;
  logic       core_up_async;
  logic       core_up;
  logic       ack_sync;
  logic [2:0] settle_count;
  logic       settled;
  logic       resync;
  logic       table_data_write;
  logic       refuse;
  logic       forward;
  logic       answered;
  logic       address_set;

  // Own reset
  cfr_reset_sync u_reset_sync (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n),
    .chain_n()
  );

  // Core reset state, asserted with the raw pin so that even a pulse shorter than a reg_clk period is seen.
  // Its fall is asynchronous to reg_clk, so it is data for the synchronizer below only. The chain's own
  // output feeds it in every mode, so that the synchronizer's input stays a reg_clk path in scan test.
  cfr_reset_sync u_core_down (
    .clk(reg_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(),
    .chain_n(core_up_async)
  );

  // The same state in reg_clk, the only copy that the handshake, the settle counter and the holding
  // registers read. It shows the core up while our own reset holds it: a request is then neither
  // refused nor forwarded before the port has settled, by which time the copy is valid.
  cfr_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_state_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .d(core_up_async),
    .q(core_up)
  );

  // Core acknowledge
  cfr_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .d(ack_level),
    .q(ack_sync)
  );

  // Settling after either reset
  // ack_sync shows its reset value for two edges, and a request cut by our own reset may still be
  // answered by the core up to seven core cycles later. After a core reset the core takes a request only
  // once it has seen the level low 16 core cycles after its own reset ended (cfr_reg_file), up to 160 ns
  // after the pin rises, while the copy above rises at least 60 ns after the pin. Waiting eight reg_clk
  // cycles from there (forwarding from 200 ns) covers all three, so that the core is armed before the
  // first forwarded request and a low acknowledge is trusted.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (!core_up) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = (settle_count == 3'd7);

  // Request decode
  assign table_data_write = reg_we & (reg_addr == ADDR_TABLE_DATA);
  assign refuse = ~core_up | (resync & table_data_write);
  assign forward = core_up & settled & ~ack_sync;
  assign answered = req_level & core_up & ack_sync;

  // Handshake
  // req_level high means a request waits for the core; reg_ack high means the requester holds the answer.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
      end
    end else if (req_level) begin
      if (!core_up) begin
        req_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
      end else if (ack_sync) begin
        req_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_err <= resp_err;
        reg_rdata <= resp_rdata;
      end
    end else if (reg_req) begin
      if (refuse) begin
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
      end else if (forward) begin
        req_level <= 1'b1;
      end
    end
  end

  // Holding registers
  // No reset, so that a reset of this domain cannot change a field while the core may still sample it.
  always_ff @(posedge reg_clk) begin
    if (!req_level && !reg_ack && reg_req && !refuse && forward) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Table address resync
  assign address_set = answered & ~resp_err & hold_we & (hold_addr == ADDR_TABLE_ADDR);

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else if (address_set) begin
      resync <= 1'b0;
    end
  end

  // Handshake rules
  assert property (@(posedge reg_clk) disable iff (!rst_n)
    (!reg_ack && !reg_req) |=> !reg_ack);
  assert property (@(posedge reg_clk) disable iff (!rst_n)
    (!req_level && !(core_up && settled && !ack_sync)) |=> !req_level);
  assert property (@(posedge reg_clk) disable iff (!rst_n)
    (req_level && $past(req_level)) |-> ($stable(hold_we) && $stable(hold_addr) && $stable(hold_wdata)));
  assert property (@(posedge reg_clk) disable iff (!rst_n)
    !reg_ack |-> (reg_rdata == 32'd0 && !reg_err));
  assert property (@(posedge reg_clk) disable iff (!rst_n)
    (reg_ack && $past(reg_ack)) |-> ($stable(reg_rdata) && $stable(reg_err)));
  assert property (@(posedge reg_clk) disable iff (!rst_n)
    req_level |-> !reg_ack);

endmodule
