# Release 1.2 in metal only: a miss rebuild that meets a pivot at or below
# zero is discarded. Spare cells take the new logic, wires are the only change.
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
foreach corner $corner_names {
    read_spef -corner $corner $::env(ECO_DIR)/base/$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
file mkdir $out/reports

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] cells match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: [$net getName] has no driver"
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Nets of the change, by the registers and ports that the RTL names
set done_flop [find_one {u_engine/rebuild_done$*}]
set done_raw [pin_net $done_flop D]
set stamps_flop [find_one {u_engine/stamps_changed$*}]
set stamps_next [pin_net $stamps_flop D]
set fallback_flop [find_one {u_engine/fallback_build$*}]
set fallback [pin_net $fallback_flop Q]
set fault_flop [find_one {u_engine/reciprocal_unit/fault$*}]
set reciprocal_fault [pin_net $fault_flop Q]

# stamps_changed resets to 1 on a flop that resets to 0, so synthesis stores
# it inverted: its D is the inverse of the next flag
if {![string match {*_PN1*} [$stamps_flop getName]] || [$stamps_flop findITerm RESET_B] eq "NULL"} {
    error "eco1: [$stamps_flop getName] does not store stamps_changed inverted"
}

set valid [$block findNet tag_write_valid]
set grant [$block findNet tag_write_grant]
if {$valid eq "NULL" || $grant eq "NULL"} {
    error "eco1: no net tag_write_valid or tag_write_grant"
}
if {![string match u_engine/* [[net_driver $valid] getName]]} {
    error "eco1: tag_write_valid is not driven from u_engine"
}
set valid_loads {}
foreach iterm [$valid getITerms] {
    if {[$iterm isInputSignal] && [string match u_lookup/* [[$iterm getInst] getName]]} {
        lappend valid_loads $iterm
    }
}
if {![llength $valid_loads]} {
    error "eco1: tag_write_valid reaches nothing in u_lookup"
}
puts "eco1: rebuild_done D [$done_raw getName], stamps_changed D [$stamps_next getName] (inverted),\
    fallback_build [$fallback getName], reciprocal fault [$reciprocal_fault getName],\
    tag_write_valid into u_lookup at [llength $valid_loads] pins"

# Spares: the free one of a cell nearest to where its inputs and loads are,
# from the engine's island or the lookup's
set used {}
proc take_spare {cell near} {
    global used spare_use_islands
    lassign [centre $near] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_([a-z]+)_[0-9]+$} $name -> island] || $island ni $spare_use_islands
            || [[$inst getMaster] getName] ne $cell || $inst in $used} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no free $cell in the islands $spare_use_islands"
    }
    lappend used $best
    return $best
}
set spare_use_islands {engine lookup}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
    if {$net eq "NULL"} {
        error "eco1: net eco1_$name exists"
    }
    return $net
}

# Spares and their tie nets are dont_touch, which blocks every edit
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL" && [string match spare_* [$old getName]]} {
        $old setDoNotTouch 1
    }
    lappend ::touched $old $net
}

# Wires of the touched nets are routed again, the rest stay
set touched {}
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Fault of the current rebuild: set by the reciprocal unit outside the
# fallback build, cleared by the tag write that opens a rebuild (a grant
# outside VALIDATE)
set register [take_spare sg13g2_dfrbp_1 [list $fault_flop $fallback_flop [net_driver $valid] [net_driver $grant]]]
set fault [new_net rebuild_fault]
set fault_n [new_net rebuild_fault_n]
set fault_next [new_net rebuild_fault_next]
set fallback_n [new_net fallback_build_n]
set valid_n [new_net validate_phase_n]
set fault_keep_n [new_net rebuild_fault_keep_n]

set gate [take_spare sg13g2_inv_1 [list $fallback_flop]]
join_pin $gate A $fallback
join_pin $gate Y $fallback_n
set gate [take_spare sg13g2_inv_1 [list [net_driver $valid]]]
join_pin $gate A $valid
join_pin $gate Y $valid_n
set gate [take_spare sg13g2_a21oi_1 [list $fault_flop $fallback_flop $register]]
join_pin $gate A1 $reciprocal_fault
join_pin $gate A2 $fallback_n
join_pin $gate B1 $fault
join_pin $gate Y $fault_keep_n
set gate [take_spare sg13g2_a21oi_1 [list [net_driver $grant] [net_driver $valid] $register]]
join_pin $gate A1 $grant
join_pin $gate A2 $valid_n
join_pin $gate B1 $fault_keep_n
join_pin $gate Y $fault_next
join_pin $register D $fault_next
join_pin $register Q $fault
join_pin $register Q_N $fault_n

# The rebuild counts only without a fault
set done_n [new_net rebuild_done_n]
set done [new_net rebuild_done]
set gate [take_spare sg13g2_nand2_1 [list [net_driver $done_raw] $done_flop]]
join_pin $gate A $done_raw
join_pin $gate B $fault_n
join_pin $gate Y $done_n
set gate [take_spare sg13g2_inv_1 [list $done_flop]]
join_pin $gate A $done_n
join_pin $gate Y $done
join_pin $done_flop D $done

# A discard sets stamps_changed: its inverted D falls
set discard_n [new_net discard_n]
set stamps_n [new_net stamps_changed_next]
set stamps [new_net stamps_changed_d]
set gate [take_spare sg13g2_nand2_1 [list [net_driver $done_raw] $register]]
join_pin $gate A $done_raw
join_pin $gate B $fault
join_pin $gate Y $discard_n
set gate [take_spare sg13g2_nand2_1 [list [net_driver $stamps_next] $stamps_flop]]
join_pin $gate A $stamps_next
join_pin $gate B $discard_n
join_pin $gate Y $stamps_n
set gate [take_spare sg13g2_inv_1 [list $stamps_flop]]
join_pin $gate A $stamps_n
join_pin $gate Y $stamps
join_pin $stamps_flop D $stamps

# The lookup sees the way valid only without a fault
set lookup_loads {}
foreach iterm $valid_loads {
    lappend lookup_loads [$iterm getInst]
}
set valid_gated_n [new_net tag_write_valid_n]
set valid_gated [new_net tag_write_valid]
set gate [take_spare sg13g2_nand2_1 [list [net_driver $valid] {*}$lookup_loads]]
join_pin $gate A $valid
join_pin $gate B $fault_n
join_pin $gate Y $valid_gated_n
set gate [take_spare sg13g2_inv_1 $lookup_loads]
join_pin $gate A $valid_gated_n
join_pin $gate Y $valid_gated
foreach iterm $valid_loads {
    $iterm disconnect
    $iterm connect $valid_gated
}

# Clock and reset of the register: the nearest leaf of clk that has no clock
# gate above it, room under the fanout limit and an arrival inside the window
# of clk's flip-flops, and the nearest core reset net with room
set fanout_limit 8
proc through_buffers {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [net_driver $net]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [list cell $driver]
        }
        set net [pin_net $driver A]
    }
}
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
proc distance {inst net} {
    lassign [$inst getLocation] x y
    lassign [centre [list [net_driver $net]]] net_x net_y
    return [expr {abs($x - $net_x) + abs($y - $net_y)}]
}

set window_low ""
set window_high ""
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set flop [[sta::sta_to_db_pin $pin] getInst]
    if {[string match spare_* [$flop getName]] || [[$flop getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$window_low eq "" || $arrival < $window_low} {
        set window_low $arrival
    }
    if {$window_high eq "" || $arrival > $window_high} {
        set window_high $arrival
    }
}
puts [format "eco1: clk flip-flops arrive from %.3f to %.3f ns at slow" $window_low $window_high]

set clock_net ""
set reset_net ""
foreach net [$block getNets] {
    set count [loads $net]
    if {$count >= $fanout_limit || $count == 0} {
        continue
    }
    set sinks [list]
    set resets 0
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        } elseif {$pin eq "RESET_B"} {
            incr resets
        }
    }

    # Clock leaf
    if {[llength $sinks] == $count} {
        set root [through_buffers $net]
        if {$root eq [list port clk]} {
            set late 0
            set early ""
            foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
                set arrival [get_property $pin arrival_max_rise]
                set late [expr {max($late, $arrival)}]
                set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
            }
            if {$early > $window_low && $late < $window_high
                && ($clock_net eq "" || [distance $register $net] < [distance $register $clock_net])} {
                set clock_net $net
                set clock_window [list $early $late]
            }
        }
    }

    # Core reset
    if {$resets == $count} {
        set root [through_buffers $net]
        if {[lindex $root 0] eq "cell" && [string match u_core_reset/* [[lindex $root 1] getName]]
            && ($reset_net eq "" || [distance $register $net] < [distance $register $reset_net])} {
            set reset_net $net
        }
    }
}
if {$clock_net eq "" || $reset_net eq ""} {
    error "eco1: no clk leaf or core reset net with room"
}
join_pin $register CLK $clock_net
join_pin $register RESET_B $reset_net
puts [format "eco1: %s clocked from %s (%d sinks before, arriving %.3f to %.3f ns), reset from %s (%d loads before)" \
    [$register getName] [$clock_net getName] [expr {[loads $clock_net] - 1}] {*}$clock_window \
    [$reset_net getName] [expr {[loads $reset_net] - 1}]]

foreach inst $used {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# The spares taken are the ones that the checks are told of
set listed {}
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend listed [lrange $line 0 1]
    }
}
close $file
set taken {}
foreach inst $used {
    lappend taken [list [$inst getName] [[$inst getMaster] getName]]
}
if {$taken ne $listed} {
    error "eco1: the spares taken ($taken) differ from $::env(USED_SPARES) ($listed)"
}
# Routing of the touched nets
set rerouted {}
foreach net [lsort -unique $touched] {
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental

# Layers of the new global routes, for the record
set file [open $out/reports/eco1_guides.txt w]
foreach name $rerouted {
    set layers {}
    foreach guide [[$block findNet $name] getGuides] {
        lappend layers [[$guide getLayer] getName]
    }
    puts $file "$name [lsort -unique $layers]"
}
close $file
detailed_route -output_drc $out/reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1

# A long new net whose gate end hangs on Metal3 below a jump to Metal4 breaks
# the antenna rule, and no diode can be added. Such a net is routed once more
# with Metal4 and Metal5 closed to the global router, and the ECO stops if
# that leaves a violation.
proc antenna_nets {report} {
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $file
    return [lsort -unique $nets]
}
set antenna_round 0
while {1} {
    set count [check_antennas -report_file $out/reports/eco1_antennas_$antenna_round.rpt]
    if {$count == 0} {
        break
    }
    set violating [antenna_nets $out/reports/eco1_antennas_$antenna_round.rpt]
    if {![llength $violating]} {
        error "eco1: $count antenna violations, but no net named in the report"
    }
    if {$antenna_round == 1} {
        error "eco1: antenna violations remain on $violating"
    }
    incr antenna_round
    puts "eco1: antenna round $antenna_round on $violating"
    set_global_routing_layer_adjustment Metal4 1.0
    set_global_routing_layer_adjustment Metal5 1.0
    global_route -start_incremental
    foreach name $violating {
        set net [$block findNet $name]
        if {$name ni $rerouted} {
            error "eco1: antenna violation on $name, which the ECO did not route"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/eco1_drc_$antenna_round.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose

set file [open $out/nets_touched.txt w]
foreach name [lsort $rerouted] {
    puts $file $name
}
close $file
puts "eco1: [llength $used] spares used, [llength $rerouted] nets routed again"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
