# atria_ics timing constraints, mode from SIGNOFF_MODE (func or shift)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "atria_ics.sdc: set SIGNOFF_MODE to func or shift"
}
switch -- $mode {
    func { set core_period 8.000 }
    shift { set core_period 40.0 }
    default { error "atria_ics.sdc: unknown mode $mode" }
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

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Model engine, west
set engine_inputs [get_ports {me_valid me_state* me_current*}]
set_input_delay {*}$core -max 3.5 $engine_inputs
set_input_delay {*}$core -min 0.0 $engine_inputs
set_output_delay {*}$core -max 4.3 [get_ports me_ready]
set_output_delay {*}$core -min 0.0 [get_ports me_ready]

# Output block, east
set_input_delay {*}$core -max 3.5 [get_ports ob_ready]
set_input_delay {*}$core -min 0.0 [get_ports ob_ready]
set block_outputs [get_ports {ob_valid ob_voltage* ob_hit}]
set_output_delay {*}$core -max 4.3 $block_outputs
set_output_delay {*}$core -min 0.0 $block_outputs

# Ring, south
set ring_inputs [get_ports {ring_in ring_capture ring_update}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan chains 0 to 5 on clk and 6 on ring_clk, at half of their clock's period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_in[6]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_out[6]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[6]}]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# of their own clock, so each is bounded to one core cycle instead of timed
# against a clock. Hold against an asynchronous pin has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 8.000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings
# The mailbox handshake and the status counts cross between the unrelated
# clocks through two-flop synchronizers, with Gray-coded counts, so every bit
# must arrive within one core cycle of the others. Hold has no meaning here.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 8.000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 8.000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
