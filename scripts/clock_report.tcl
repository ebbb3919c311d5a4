# Clock insertion and skew over the top and its four partitions (sta)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require {path what} {
    if {![file readable $path]} {
        error "clock_report: no $what at $path"
    }
    return $path
}

set corners [env_or CORNERS {slow typ fast}]
set top_netlist [require [env_or TOP_NETLIST build/atria_ics/final.v] "top netlist"]
set part_netlist [require [env_or PART_NETLIST build/solve_part/eco/final.v] "partition netlist"]
set sdc [require [env_or SDC constraints/atria_ics.sdc] "SDC"]
set insertion_limit [env_or INSERTION_LIMIT 5.1]
set skew_limit [env_or SKEW_LIMIT 0.8]
set pin_budget [env_or PIN_BUDGET 1.2]
set inside_budget [env_or INSIDE_BUDGET 2.0]
set partitions {u_part0 u_part1 u_part2 u_part3}
set sram_count 19

# Spares of the top that an ECO has taken, checked against the top netlist
set used_spares {}
set used_list [env_or USED_SPARES ""]
if {$used_list ne ""} {
    set reader [file join [file dirname [info script]] used_spares.py]
    set listed [exec [env_or PYTHON python3] $reader --netlist $top_netlist [require $used_list "used-spare list"]]
    foreach {instance cell} $listed {
        if {[string match sg13g2_df* $cell]} {
            lappend used_spares $instance
        }
    }
}

# Views of every corner in one session, one scene a corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
foreach corner $corners {
    set library sg13g2_stdcell_$cell_corner($corner)
    read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$library.lib "cell Liberty"]
    set libraries($corner) [list $library]
    foreach sram {
        RM_IHPSG13_1P_512x64_c2_bm_bist
        RM_IHPSG13_1P_64x64_c2_bm_bist
        RM_IHPSG13_1P_256x32_c2_bm_bist
        RM_IHPSG13_2P_256x32_c2_bm_bist
    } {
        set library ${sram}_$sram_corner($corner)
        read_liberty [require $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$library.lib "SRAM Liberty"]
        lappend libraries($corner) $library
    }
}

read_verilog $top_netlist
read_verilog $part_netlist
link_design -no_black_boxes atria_ics

# OpenSTA gives a scene the parasitics of the last read_spef -corner alone,
# which drops the other level. Every file of a corner is therefore read under
# one name, and the scene is made from that name.
foreach corner $corners {
    set name [string toupper $corner]
    read_spef -name parasitics_$corner [require [env_or TOP_SPEF_$name build/atria_ics/$corner.spef] "top SPEF"]
    set part_spef [require [env_or PART_SPEF_$name build/solve_part/$corner.spef] "partition SPEF"]
    foreach instance $partitions {
        read_spef -name parasitics_$corner -path $instance $part_spef
    }
}
foreach corner $corners {
    define_scene $corner -mode default -liberty $libraries($corner) -spef parasitics_$corner
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures {}

# A net without parasitics would be timed as an ideal wire. An SRAM output
# that drives nothing has no net in the SPEF, so only a driver with loads counts.
foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name parasitics_$corner -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
        }
    }
    if {$unannotated} {
        lappend failures "$unannotated loaded drivers without parasitics at $corner"
    }
}
sta::worst_slack_cmd max

# Latest rising arrival at a pin for each clock and corner, in ns
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
            continue
        }
        if {$mark ne "^"} {
            continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
            dict set found $clock $corner $time
        }
    }
    $paths finish
    return $found
}

# Sinks: flip-flop clock pins and every SRAM clock pin
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != $sram_count} {
    lappend failures "[llength $srams] SRAMs found, $sram_count expected"
}
set sinks {}
# Spare flops, at either level, have their clock tied low and are left out.
# A spare flop that an ECO has taken is a sink like any other.
set spare_pins 0
set used_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[regexp {^(.*/)?(spare_[^/]*)/CLK$} [get_full_name $pin] -> parent instance]} {
        if {$parent eq "" && $instance in $used_spares} {
            lappend used_pins $pin
            lappend sinks $pin
            continue
        }
        incr spare_pins
        continue
    }
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
set flop_count [llength $sinks]
set sram_pins {}
foreach pin [get_pins -of_objects $srams] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
        lappend sram_pins $pin
    }
}
lappend sinks {*}$sram_pins

# Arrival at every sink, by clock and corner
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set found [arrivals $pin]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    if {[dict size $found] > 1} {
        lappend failures "$name is clocked by [dict keys $found]"
    }
    set partition top
    foreach instance $partitions {
        if {[string match $instance/* $name]} {
            set partition $instance
        }
    }
    dict for {clock times} $found {
        if {[dict size $times] != [llength $corners]} {
            lappend unclocked "$name (at [dict keys $times] only)"
        }
        dict for {corner time} $times {
            lappend table($clock,$corner) [list $time $name $partition]
        }
    }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks have no clock arrival: [lrange $unclocked 0 4]"
}

# Clock path of a used spare flop, back through cells of one input
proc clock_source {pin} {
    set hops 0
    while {$hops < 100} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return "an open pin"
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return "port [get_full_name [lindex $ports 0]] through $hops cells"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return "[llength $drivers] drivers on [get_full_name $net]"
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[string match *lgcp* $master]} {
            return "the clock gate [get_full_name $cell]"
        }
        if {[llength $inputs] != 1 || [string match sg13g2_tie* $master]} {
            return "[get_full_name $cell] ($master)"
        }
        set pin [lindex $inputs 0]
        incr hops
    }
    return "a path of over $hops cells"
}

set used_measured 0
foreach pin $used_pins {
    set name [get_full_name $pin]
    set source [clock_source $pin]
    puts "used spare flop $name: clock from $source"
    if {![string match "port clk *" $source]} {
        lappend failures "used spare flop $name is clocked from $source, not from clk through buffers alone"
    }
    if {$name ni $unclocked} {
        incr used_measured
    }
}
foreach instance $used_spares {
    if {![llength [get_pins -quiet $instance/CLK]] || [get_pins $instance/CLK] ni $used_pins} {
        lappend failures "used spare flop $instance has no clock pin among the registers"
    }
}

# Arrival at a partition's clock pin, taken at the first cells inside
proc pin_arrival {instance port clock corner} {
    set earliest ""
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$port] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set found [arrivals $pin]
        if {[dict exists $found $clock $corner]} {
            set time [dict get $found $clock $corner]
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
            }
        }
    }
    return $earliest
}

set sram_names {}
foreach pin $sram_pins {
    lappend sram_names [get_full_name $pin]
}
set used_names {}
foreach pin $used_pins {
    lappend used_names [get_full_name $pin]
}

puts [format "%-9s %-5s %6s %8s %8s %8s %9s %9s" clock corner sinks "min ns" "max ns" "skew ns" "pin ns" "inside ns"]
set figures {}
foreach clock {clk ring_clk} {
    set insertion_worst {0.0 -}
    set skew_worst {0.0 -}
    set pin_worst 0.0
    set inside_worst 0.0
    foreach corner $corners {
        if {![info exists table($clock,$corner)]} {
            lappend failures "$clock reaches no sink at $corner"
            continue
        }
        set entries [lsort -real -index 0 $table($clock,$corner)]
        lassign [lindex $entries 0] earliest first
        lassign [lindex $entries end] latest last
        set skew [expr {$latest - $earliest}]

        # Partition pins and the latency inside each partition
        set pin_latest 0.0
        set inside_latest 0.0
        foreach instance $partitions {
            set at_pin [pin_arrival $instance $clock $clock $corner]
            if {$at_pin eq ""} {
                lappend failures "$clock reaches no cell inside $instance at $corner"
                continue
            }
            set pin_latest [expr {max($pin_latest, $at_pin)}]
            foreach entry $entries {
                if {[lindex $entry 2] eq $instance} {
                    set inside_latest [expr {max($inside_latest, [lindex $entry 0] - $at_pin)}]
                }
            }
        }
        puts [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %9.3f %9.3f" $clock $corner [llength $entries] \
            $earliest $latest $skew $pin_latest $inside_latest]
        puts "          earliest $first, latest $last"

        if {$latest > [lindex $insertion_worst 0]} {
            set insertion_worst [list $latest $corner]
        }
        if {$skew > [lindex $skew_worst 0]} {
            set skew_worst [list $skew $corner]
        }
        set pin_worst [expr {max($pin_worst, $pin_latest)}]
        set inside_worst [expr {max($inside_worst, $inside_latest)}]

        # Limits bind the core clock, the ring clock is reported only
        if {$clock ne "clk"} {
            continue
        }
        if {$latest > $insertion_limit} {
            lappend failures [format "clk insertion %.3f ns at %s over %s ns (%s)" $latest $corner $insertion_limit $last]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "clk skew %.3f ns at %s over %s ns" $skew $corner $skew_limit]
        }
        if {$pin_latest > $pin_budget} {
            puts [format "          note: partition clock pins at %.3f ns, over the plan's %s ns" $pin_latest $pin_budget]
        }
        if {$inside_latest > $inside_budget} {
            puts [format "          note: %.3f ns inside a partition, over the plan's %s ns" $inside_latest $inside_budget]
        }

        # A used spare flop must arrive within the window of the other flops
        set window {}
        foreach entry $entries {
            lassign $entry time name
            if {$name ni $sram_names && $name ni $used_names} {
                lappend window $time
            }
        }
        set window [lsort -real $window]
        foreach entry $entries {
            lassign $entry time name
            if {$name in $used_names} {
                set within [expr {$time >= [lindex $window 0] && $time <= [lindex $window end]}]
                puts [format "          used spare flop %s at %.3f ns, flip-flops from %.3f to %.3f ns" \
                    $name $time [lindex $window 0] [lindex $window end]]
                if {!$within} {
                    lappend failures [format "used spare flop %s arrives at %.3f ns at %s, outside the flip-flops' %.3f to %.3f ns" \
                        $name $time $corner [lindex $window 0] [lindex $window end]]
                }
            }
        }
    }
    lappend figures [format "%s insertion %.3f ns (%s), skew %.3f ns (%s), partition pins %.3f ns, inside %.3f ns" \
        $clock {*}$insertion_worst {*}$skew_worst $pin_worst $inside_worst]
}

foreach failure $failures {
    puts "  $failure"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set label [env_or LABEL ""]
if {$label ne ""} {
    set label " ($label)"
}
puts "clock report $verdict$label: [join $figures {; }]; $flop_count flip-flops (spare flip-flops: $spare_pins left out, $used_measured used and measured) and [llength $sram_pins] clock pins of [llength $srams] SRAMs; limits $insertion_limit ns and $skew_limit ns; [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}
