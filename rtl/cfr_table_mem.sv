// Single-port 512x32 macro (tone store, twiddle copies) with its pin registers
module cfr_table_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        en_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic        rd_pending_q;
  logic [31:0] dout;
  logic        men;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      rd_pending_q <= 1'b0;
    end else begin
      en_q <= req;
      rd_pending_q <= en_q & ~we_q;
    end
  end

  // The pins load only with a request, and the write data only with a write, so the macro's pins
  // and these registers stay still between accesses, and synthesis can gate their clock.
  always_ff @(posedge clk) begin
    if (req) begin
      we_q <= we;
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req && we) begin
      wdata_q <= wdata;
    end
  end

  // Read capture
  always_ff @(posedge clk) begin
    if (rd_pending_q) begin
      rdata <= dout;
    end
  end

  // Scan shift must not write or read the array
  assign men = en_q & ~test_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(we_q),
    .A_REN(~we_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // No macro access during scan shift
  assert property (@(posedge clk) test_mode |-> !men);

endmodule
