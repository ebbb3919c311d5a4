`verilator_config
// Package sizes that only some units use
lint_off -rule UNUSEDPARAM -file "*ics_pkg.sv"
// Test ports whose chains the flow stitches
lint_off -rule UNUSEDSIGNAL -file "*solve_part.sv" -match "*scan_mode*"
lint_off -rule UNUSEDSIGNAL -file "*solve_part.sv" -match "*scan_in*"
// Simulation models of the kit macros and of the clock gate latch
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule LATCH -file "*sg13g2_slgcp_1.v"
