# Clock balance of the top's sinks against the partitions' internal latency
#
# The tree builder balances the top's flops and SRAMs against each
# partition's clock pin plus the view's clock tree path, but its own leaves
# spread by 0.9 ns at the slow corner, and the flops inside a partition add
# a spread of their own. Skew counts over every flop and SRAM clock pin of
# both levels, so this step delays the early leaves and partition clock pins
# by stages of buffers until every sink lies within a window below the
# latest one. A leaf is never delayed past the latest sink, so insertion
# does not grow.
#
# A partition's flops lie between its clock pin's arrival plus the view's
# minimum and maximum clock tree path, each with an allowance for the pin's
# slew, which the view, written without a driver, leaves out.

proc part_clock_paths {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "clock balance: no clk pin in $lib"
    }
    set text [string range $text $start end]
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\)\s*\x7b\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "clock balance: no $kind on clk in $lib"
        }
        lappend paths $value
    }
    return $paths
}

# Sinks of a clock: pin, net, early and late arrival at the slow corner
proc balance_sinks {clock inside_min inside_max} {
    set sinks {}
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
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "clock balance: [get_property $pin full_name] has no arrival"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$master eq "solve_part"} {
            lappend sinks [list $iterm part [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
        } elseif {[string match RM_IHPSG13_* $master] || [string match sg13g2_*df* $master]} {
            lappend sinks [list $iterm leaf $arrival $arrival]
        }
    }
    return $sinks
}

# stages: cell and the least need and room, in ns, that it is used for, in
# order of preference; the last is the fine step
proc balance_clock {clock window slew_allowance buffer stages max_rounds} {
    lassign [part_clock_paths $::env(PART_LIB_SLOW)] inside_min inside_max
    set inside_min [expr {$inside_min + $slew_allowance}]
    set inside_max [expr {$inside_max + $slew_allowance}]
    set buffer_master [[ord::get_db] findMaster $buffer]
    set block [ord::get_db_block]
    set index 0
    set heads [dict create]
    if {[info exists ::partition_clock_root]} {
        dict set heads partitions $::partition_clock_root
    }
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics -placement
        set sinks [balance_sinks $clock $inside_min $inside_max]
        set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
        set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
        set bound [expr {$latest - $window}]
        puts [format "clock balance round %d: %d sinks, %.3f to %.3f ns, aim from %.3f ns" \
            $round [llength $sinks] $earliest $latest $bound]

        # Groups: the partitions' branch as one, or each partition pin alone
        # without it, the other sinks by their net
        set groups [dict create]
        foreach sink $sinks {
            lassign $sink iterm kind early late
            if {$kind eq "part"} {
                set key [expr {[info exists ::partition_clock_root] ? "partitions" : "pin [[$iterm getInst] getName]"}]
            } else {
                set key "net [[$iterm getNet] getName]"
            }
            dict lappend groups $key $sink
        }
        set moved 0
        dict for {key members} $groups {
            set early [tcl::mathfunc::min {*}[lmap sink $members {lindex $sink 2}]]
            set late [tcl::mathfunc::max {*}[lmap sink $members {lindex $sink 3}]]
            set need [expr {$bound - $early}]
            set room [expr {$latest - $late}]
            if {$need < 0.02 || $room < 0.06} {
                continue
            }
            set loads [lmap sink $members {lindex $sink 0}]
            set net [[lindex $loads 0] getNet]
            if {[dict exists $heads $key]} {
                # A stage ahead of this group's buffer, which keeps the edge
                # at the sinks sharp
                set head [dict get $heads $key]
                set input [$head findITerm A]
                foreach {stage_cell least} $stages {
                    if {$need >= $least && $room >= $least + 0.05} {
                        break
                    }
                }
                buffer_loads [$input getNet] [list $input] [[ord::get_db] findMaster $stage_cell] clock_balance_[incr index]
                set head [$block findInst clock_balance_$index]
            } else {
                buffer_loads $net $loads $buffer_master clock_balance_[incr index]
                set head [$block findInst clock_balance_$index]
                # The group's sinks are now on the buffer's own net
                if {[string match "net *" $key]} {
                    set key "net clock_balance_${index}_net"
                }
            }
            dict set heads $key $head
            incr moved
        }
        puts "clock balance round $round: $moved groups delayed by one stage"
        if {!$moved} {
            break
        }
    }
    estimate_parasitics -placement
    set sinks [balance_sinks $clock $inside_min $inside_max]
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
    puts [format "clock balance: %d buffers, sinks %.3f to %.3f ns (%.3f ns, window %.3f ns)" \
        $index $earliest $latest [expr {$latest - $earliest}] $window]
}
