# Setup endpoints below a slack at slow, one line each with the worst path's
# start, its stages, the largest load on it and the driver of that load
# With extracted parasitics the netlist is read instead of the database,
# since the database's escaped hierarchy does not match the SPEF's net names
if {$::env(PARASITICS) eq "extracted"} {
    source $::env(FLOW_DIR)/common.tcl
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
} else {
    read_db $::env(STAGE_DB)
    source $::env(FLOW_DIR)/common.tcl
}
source $::env(FLOW_DIR)/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(PARASITICS) eq "global_routing"} {
    source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
    set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} elseif {$::env(PARASITICS) eq "extracted"} {
    read_spef -corner slow $::env(SPEF_SLOW)
} else {
    estimate_parasitics -placement
}

source $::env(FLOW_DIR)/clock_report.tcl

set limit $::env(SLACK_LIMIT)
set file [open $::env(ENDPOINTS) w]
puts $file "slack\tstart\tend\tstages\tmax_load_ff\tload_driver\tdriver_cell"
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set stages 0
    set worst_load 0.0
    set worst_driver ""
    set worst_cell ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        incr stages
        set net [get_nets -of_objects $pin]
        if {$net eq "" || [catch {expr {[$net capacitance [sta::cmd_scene] max] * 1e15}} load]} {
            continue
        }
        if {$load > $worst_load} {
            set worst_load $load
            set worst_driver [get_full_name $pin]
            set instance [get_cells -of_objects $pin]
            set worst_cell [expr {$instance eq "" ? "port" : [get_property $instance ref_name]}]
        }
    }
    puts $file "$slack\t$start\t$end\t$stages\t[format %.1f $worst_load]\t$worst_driver\t$worst_cell"
    incr count
}
close $file
puts "timing endpoints: $count below $limit ns in $::env(ENDPOINTS)"
