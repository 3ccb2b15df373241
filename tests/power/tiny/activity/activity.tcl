# Hand-made for tests/power/run.sh: transitions per second and duty of the ports and the SRAM's pins.
set "::so::activity(clk)" {1e+09 0.5}
set "::so::activity(d)" {2e+08 0.5}
set "::so::activity(u_ram.u_macro.clk)" {1e+09 0.5}
set "::so::activity(u_ram.u_macro.ce_in)" {2e+08 0.5}
set "::so::activity(u_ram.u_macro.addr_in\[0\])" {2e+08 0.5}
set "::so::activity(u_ram.u_macro.addr_in\[1\])" {1e+08 0.5}
