# Incremental placement and routing around an ECO on a routed database
# eco_begin before the edits, eco_finish after them: only new and resized
# cells move, and only the nets whose pins changed or moved are routed again.

proc eco_begin {} {
    global route_layers route_adjustments
    set block [ord::get_db_block]
    set ::eco_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    global_route -start_incremental
}

proc eco_finish {name out_dir} {
    global antenna_rounds antenna_margin fill_cells
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        # Resized and moved cells are legalized as new ones are
        set before [$inst getName]
        if {[dict exists $::eco_before $before] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $::eco_before $before] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $::eco_before $inst_name] && [dict get $::eco_before $inst_name] eq $now} {
            continue
        }
        incr changed
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {net_name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells new, resized or moved; [dict size $touched] nets to route again"
    global_route -end_incremental

    set route_args [list -output_drc $::env(OUT)/reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    set round 0
    while {[check_antennas] && $round < $antenna_rounds} {
        repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
        detailed_route {*}$route_args
        incr round
    }
    check_antennas -report_file $::env(OUT)/reports/${name}_antennas.rpt

    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    file mkdir $out_dir
    write_db $out_dir/final.odb
    write_def $out_dir/final.def
    write_verilog $out_dir/final.v
}

# Parasitics of the ECO's own routing, read back into every loaded corner
# with the corner spread of eco_extract.tcl
proc eco_extract_again {out_dir} {
    global corner_names platform
    array set scale {slow 1.12 typ 1.0 fast 0.88}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $out_dir/routed.spef
    foreach corner $corner_names {
        set input [open $out_dir/routed.spef]
        set output [open $out_dir/routed_$corner.spef w]
        while {[gets $input line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale($corner) PF"
            }
            puts $output $line
        }
        close $input
        close $output
        read_spef -corner $corner $out_dir/routed_$corner.spef
        file delete $out_dir/routed_$corner.spef
    }
    file delete $out_dir/routed.spef
}
