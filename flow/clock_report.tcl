# Clock arrival at flops, SRAMs and partitions, late at the slow corner

proc clock_groups {clock} {
    set groups [dict create]
    foreach pin [get_pins -quiet -hierarchical {*/CLK */A_CLK */B_CLK */clk}] {
        # Spare flops have their clock tied low
        if {[string match spare_* [get_full_name $pin]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master]} {
            set group SRAMs
        } elseif {$master eq "solve_part"} {
            set group partitions
        } elseif {[string match sg13g2_*df* $master]} {
            set group flops
        } else {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "INF" && $arrival ne ""} {
            dict lappend groups $group $arrival
        }
    }
    return $groups
}

foreach clock {clk ring_clk} {
    dict for {group arrivals} [clock_groups $clock] {
        set sum [tcl::mathop::+ {*}$arrivals]
        puts [format "clock %s %s: %d pins, arrival %.3f to %.3f ns, mean %.3f ns" $clock $group \
            [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {$sum / [llength $arrivals]}]]
    }
}
foreach corner $corner_names {
    report_clock_latency -include_internal_latency -scenes $corner
}
