// Working bank: two-port 512x32 macro with its pin registers
module cfr_bank_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_req,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        rd_pending_q;
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [31:0] dout;
  logic        a_men;
  logic        b_men;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
      rd_pending_q <= 1'b0;
    end else begin
      rd_en_q <= rd_req;
      wr_en_q <= wr_req;
      rd_pending_q <= rd_en_q;
    end
  end

  // Each port's pins load only with a request, so the macro's pins and these registers stay
  // still between accesses, and synthesis can gate their clock.
  always_ff @(posedge clk) begin
    if (rd_req) begin
      rd_addr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  // Read capture
  always_ff @(posedge clk) begin
    if (rd_pending_q) begin
      rd_data <= dout;
    end
  end

  // Scan shift must not write or read the array
  assign a_men = rd_en_q & ~test_mode;
  assign b_men = wr_en_q & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(rd_addr_q),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(wr_addr_q),
    .B_DIN(wr_data_q),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // No macro access during scan shift
  assert property (@(posedge clk) test_mode |-> !(a_men || b_men));

endmodule
