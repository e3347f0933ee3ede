// Polar store in one single-port 1024x64 macro, with its pin registers. Its clock-to-output is too
// slow for one cycle at the slow corner, so a read is captured two cycles after the macro samples
// it, and the reader leaves the macro idle in the cycle between. The constraints give the paths
// from the macro's clock through A_DOUT a multicycle of 2, which the assertions below prove.
module cfr_polar_wide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        en_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic        rd_wait_q;
  logic        rd_capture_q;
  logic [63:0] dout;
  logic        men;
  logic        read;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      rd_wait_q <= 1'b0;
      rd_capture_q <= 1'b0;
    end else begin
      en_q <= req;
      rd_wait_q <= en_q & ~we_q;
      rd_capture_q <= rd_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      we_q <= we;
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req && we) begin
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
  end

  // Read capture, two cycles after the macro samples the read
  always_ff @(posedge clk) begin
    if (rd_capture_q) begin
      rdata <= dout;
    end
  end

  // Scan shift must not write or read the array
  assign men = en_q & ~test_mode;
  assign read = men & ~we_q;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(we_q),
    .A_REN(~we_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(wmask_q),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // No macro access during scan shift
  assert property (@(posedge clk) test_mode |-> !men);

  // Two-cycle read: each capture comes exactly two cycles after a read, and the macro is idle in
  // the cycle after a read
  assert property (@(posedge clk) disable iff (!rst_n) rd_capture_q |-> $past(read, 2))
    else $error("polar capture not two cycles after its read");
  assert property (@(posedge clk) disable iff (!rst_n) $past(read, 2) |-> rd_capture_q)
    else $error("polar capture not two cycles after its read");
  assert property (@(posedge clk) disable iff (!rst_n) $past(read) |-> !men)
    else $error("polar macro accessed in the cycle after a read");

endmodule
