// Port protocol assertions for the cfr_top testbench
`timescale 1ns/1ps
module cfr_tb_protocol (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        core_armed,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_armed,
  input logic        frm_ready,
  input logic        mod_valid,
  input logic [15:0] mod_env,
  input logic [15:0] mod_phase,
  input logic        mod_first,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_err,
  input logic [31:0] reg_rdata
);

  // Last 61 samples of mod_valid. A sample two cycles after a strobe and the first of the new
  // stream 64 cycles after it are the closest pair the schedule allows.
  logic [60:0] recent_valid = '0;

  always @(posedge core_clk) recent_valid <= {recent_valid[59:0], mod_valid === 1'b1};

  // Modulator stream
  core_outputs_known: assert property (@(posedge core_clk) disable iff (!core_armed)
    !$isunknown({frm_ready, mod_valid, mod_first, mod_env, mod_phase}))
    else $error("X on a core-side output");

  mod_quiet_while_invalid: assert property (@(posedge core_clk) disable iff (!core_armed)
    !mod_valid |-> mod_env == 16'd0 && mod_phase == 16'd0 && !mod_first)
    else $error("mod_env, mod_phase or mod_first nonzero while mod_valid is low");

  mod_valid_spacing: assert property (@(posedge core_clk) disable iff (!core_armed)
    mod_valid |-> recent_valid == '0)
    else $error("two mod_valid samples less than 62 cycles apart");

  // From the second edge of a core reset, so that a reset falling just before an edge is not judged
  frm_ready_in_reset: assert property (@(posedge core_clk) disable iff (!core_armed)
    !core_rst_n && !$past(core_rst_n) |-> !frm_ready)
    else $error("frm_ready high during a core reset");

  // Register port handshake
  reg_outputs_known: assert property (@(posedge reg_clk) disable iff (!reg_armed || !reg_rst_n)
    !$isunknown({reg_ack, reg_err}) && (!reg_ack || !$isunknown(reg_rdata)))
    else $error("X on a register-port output");

  ack_follows_request: assert property (@(posedge reg_clk) disable iff (!reg_armed || !reg_rst_n)
    $rose(reg_ack) |-> $past(reg_req))
    else $error("reg_ack rose without reg_req");

  ack_held_until_release: assert property (@(posedge reg_clk) disable iff (!reg_armed || !reg_rst_n)
    reg_ack && reg_req |=> reg_ack)
    else $error("reg_ack fell while reg_req was still high");

  response_stable: assert property (@(posedge reg_clk) disable iff (!reg_armed || !reg_rst_n)
    reg_ack && $past(reg_ack) |-> $stable(reg_rdata) && $stable(reg_err))
    else $error("reg_rdata or reg_err changed while reg_ack was high");

  response_quiet: assert property (@(posedge reg_clk) disable iff (!reg_armed)
    !reg_ack |-> reg_rdata == 32'd0 && !reg_err)
    else $error("reg_rdata or reg_err nonzero while reg_ack is low");

endmodule
