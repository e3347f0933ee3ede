set "::so::activity(core_clk)" {2.38152e+08 0.5}
set "::so::activity(u_engine.u_clock_gate.u_cell.GATE)" {1000 0.25}
set "::so::activity(clockgate\$_1.GATE)" {1000 0.5}
set "::so::activity(u_store.u_macro.A_MEN)" {1000 0.5}
set "::so::activity(u_store.u_macro.A_WEN)" {0 0}
set "::so::activity(u_store.u_macro.A_REN)" {0 1}
