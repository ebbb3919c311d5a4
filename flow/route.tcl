# Global route of one level, repair on its parasitics, antennas
read_db $::env(OUT)/cts.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/clock_repair.tcl
source $::env(FLOW_DIR)/sram_inputs.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
file mkdir $::env(OUT)/reports

# Level's antenna diodes
set hook $::env(FLOW_DIR)/route_$::env(LEVEL).tcl
if {[file exists $hook]} {
    source $hook
}

# Layers
# Metal1 carries the cells' pins and rails, so wires start on Metal2
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
pin_access
global_route -congestion_iterations 30 \
    -congestion_report_file $::env(OUT)/reports/congestion.rpt -verbose
write_db $::env(OUT)/grt_first.odb

# Repair on global-route parasitics
# Each repair adds buffers where the partition's column channel is already
# full, and the incremental router then gave up (GRT-0232), so the design is
# routed again in full after each step. Nets made in the database also leave
# the routed estimate stale (EST-0104), so it is reset before routing.
proc route_again {name} {
    estimate_parasitics -placement
    detailed_placement
    global_route -congestion_iterations 30 \
        -congestion_report_file $::env(OUT)/reports/congestion_$name.rpt -verbose
    estimate_parasitics -global_routing
}

# Clock edges
estimate_parasitics -global_routing
if {[buffer_slow_clock_pins sg13g2_buf_8 $clock_pin_slew]} {
    route_again clock
}

# Electrical limits
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length

# The level's diodes go in after repair_design, which counts a diode as
# fanout: at the top it split the net of a work SRAM data pin and seven
# registers, and left an sg13g2_buf_1 driving the pin 444 um away with
# 1.31 ns of slew. Timing repair still sees them: put in after every
# repair, they left the top at -0.03 ns at the end of global routing.
if {[info procs level_diodes] ne ""} {
    level_diodes
}
route_again repair_design

# Setup and hold
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -sequence "unbuffer,sizeup,swap,buffer" -verbose
route_again repair_timing

# Timing moves with each new route, so what the last one left is repaired
# once more and routed incrementally, since a full route would move it
# again. At the bank inputs hold moved by 0.1 ns. At the top, setup on the
# engine's address path fell from +0.30 to -0.10 ns once the 250 hold
# buffers were routed, and the ECO, which only sizes, cannot buffer it.
repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
global_route -start_incremental
place_delay_cells_at_srams
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_repair_hold.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $::env(OUT)/reports/grt_antennas.rpt

global_connect
write_db $::env(OUT)/grt.odb

# Slack on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
source $::env(FLOW_DIR)/spare_check.tcl
check_spares route

# Clock arrivals on global-route parasitics
source $::env(FLOW_DIR)/clock_report.tcl
