// Stand-in for cfr_top with the ports of the real block and three reset faults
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

  logic [15:0] sample;
  logic [31:0] response;

  assign scan_out = '0;

  // frm_ready toggles from its own value and is never reset
  always_ff @(posedge core_clk) begin
    frm_ready <= ~frm_ready;
  end

  // The envelope follows a counter and is not held at 0 while mod_valid is low
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mod_valid <= 1'b0;
      mod_first <= 1'b0;
      mod_phase <= '0;
    end else begin
      mod_valid <= 1'b0;
      mod_first <= 1'b0;
      mod_phase <= '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample <= '0;
    end else begin
      sample <= sample + 16'd1;
    end
  end
  assign mod_env = sample;

  // Read data from a response register that takes no reset
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req) response <= {26'd0, reg_addr};
  end
  assign reg_rdata = response;

endmodule
