/* Hand-made memory view for the power report's test: read energy 10 pJ, write 20 pJ */
library (test) {
cell(RM_IHPSG13_1P_TEST) {
  pin(A_CLK) {
    direction : input;
    internal_power() {
      when : "!A_MEN & !A_WEN & !A_REN";
      rise_power("scalar") { values (0); }
    }
    internal_power() {
      when : "A_MEN & !A_WEN & A_REN";
      rise_power("scalar") { values (10.0); }
    }
    internal_power() {
      when : "A_MEN & A_WEN & !A_REN";
      rise_power("scalar") { values (20.0); }
    }
  }
}
}
