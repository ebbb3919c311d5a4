# solve_part timing constraints, mode from SIGNOFF_MODE (func or shift)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "solve_part.sdc: set SIGNOFF_MODE to func or shift"
}
switch -- $mode {
    func { set core_period 8.000 }
    shift { set core_period 40.0 }
    default { error "solve_part.sdc: unknown mode $mode" }
}
set ring_period 40.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls are held low in func and high while shifting
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports scan_mode]

# Boundary drive and load. The timing views for the top are written without
# the drivers, which write_timing_model would add into every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Core interface. The reset has a smaller budget than the data, since its
# tree inside reaches every flop of the partition.
set core [at_mean_arrival clk]
set core_inputs [get_ports {sv_* rf_*}]
set_input_delay {*}$core -max 5.5 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 3.8 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_output_delay {*}$core -max 5.0 [get_ports rs_*]
set_output_delay {*}$core -min 0.0 [get_ports rs_*]

# Ring interface
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in ring_capture ring_update}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan chains, 0 on clk and 1 on ring_clk, at half of their clock's period
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[1]}]

# Crossings
# The saturation count reaches ring_clk Gray coded through two-flop
# synchronizers, so its bits must arrive within one core cycle of each other.
# Hold between the unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 8.000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
