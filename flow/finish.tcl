# Detailed route, antenna rounds and fill of one level, then the final database
read_db $::env(OUT)/grt.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $::env(OUT)/reports

set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set route_args [list -output_drc $::env(OUT)/reports/route_drc.rpt \
    -output_maze $::env(OUT)/reports/maze.log -droute_end_iter 64 -verbose 1]

# Detailed route
detailed_route {*}$route_args
write_db $::env(OUT)/route_first.odb

# Each antenna round reroutes what the diodes touched
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(OUT)/reports/antennas.rpt

# Fill cells only, since decap breaks M1.b next to some cells
filler_placement $fill_cells
check_placement -verbose
global_connect

# Final views, written before any extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

report_design_area
source $::env(FLOW_DIR)/spare_check.tcl
check_spares finish
