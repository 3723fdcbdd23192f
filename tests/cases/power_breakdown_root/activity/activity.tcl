set "::so::activity(core_clk)" {2.3e+08 0.5}
set "::so::activity(u_bank.select_reg.CLK)" {5e+07 0.25}
set "::so::activity(u_bank.select_reg.D)" {5e+07 0.25}
set "::so::activity(u_bank.select_reg.RESET_B)" {0 1}
set "::so::activity(u_bank.select_reg.Q)" {5e+07 0.25}
set "::so::activity(u_bank.u_macro.A_CLK)" {2.3e+08 0.5}
set "::so::activity(u_bank.u_macro.A_MEN)" {5e+07 0.25}
set "::so::activity(u_bank.u_macro.A_WEN)" {5e+07 0.25}
set "::so::activity(u_bank.u_macro.A_REN)" {0 0}
set "::so::activity(u_bank.u_macro.B_CLK)" {2.3e+08 0.5}
set "::so::activity(u_bank.u_macro.B_MEN)" {5e+07 0.25}
set "::so::activity(u_bank.u_macro.B_WEN)" {0 0}
set "::so::activity(u_bank.u_macro.B_REN)" {5e+07 0.25}
set "::so::activity(u_bank.u_macro.A_BIST_EN)" {0 0}
set "::so::activity(u_bank.u_macro.B_BIST_EN)" {0 0}
set "::so::activity(u_gate.GCLK)" {5e+07 0.25}
foreach object [get_pins -hierarchical *] {}
