// Bank-to-leg read crossbar and slot-to-bank write crossbar
module cfr_bank_xbar (
  input  logic             clk,
  input  logic [3:0][31:0] bank_data,
  input  logic [3:0][1:0]  leg_bank,
  output logic [3:0][31:0] legs,
  input  logic [3:0][31:0] slots,
  input  logic [3:0][1:0]  bank_slot,
  output logic [3:0][31:0] bank_wr_data
);

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      legs[q] <= bank_data[leg_bank[q]];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wr_data[b] = slots[bank_slot[b]];
    end
  end

endmodule
