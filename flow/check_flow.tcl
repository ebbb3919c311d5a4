# Flow checks of a placed database in one mode
read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/common.tcl

set failures 0
proc fail {what} {
    global failures
    puts "CHECK FAIL $what"
    incr failures
}

# Constraints: any warning while they are read fails, since it names an
# object that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC)
foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "while reading the SDC: $line"
    }
}

# Unconstrained endpoints, missing port delays, loops. An asynchronous input
# has no input delay, and passes when a set_max_delay bounds its paths. An
# endpoint that this mode leaves untimed goes to a list, and fails only if
# the other mode leaves it untimed too.
#
# Spare flops have their clock, data and reset tied low until an ECO wires
# them in, so their pins are left out here by name and counted.
set untimed [open $::env(UNTIMED) w]
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set objects {}
    set spares 0
    foreach object [lrange $error 1 end] {
        if {[string match spare_* $object]} {
            incr spares
        } else {
            lappend objects $object
        }
    }
    if {$spares} {
        puts "$spares spare flop pins left out of: $message"
        if {![llength $objects]} {
            continue
        }
    }
    if {[string match "*unconstrained endpoints*" $message]} {
        puts $untimed [join $objects \n]
        puts "$message (listed in $::env(UNTIMED))"
    } elseif {[string match "*missing set_input_delay*" $message]} {
        foreach port $objects {
            if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
                fail "input $port has neither an input delay nor a max delay"
            } else {
                puts "input $port is asynchronous, bounded by a max delay"
            }
        }
    } else {
        fail "check_setup: $message [lrange $objects 0 9]"
    }
}
close $untimed

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]

# Macros: placed, fixed, inside the die, on the manufacturing grid, apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x, $y) is off the [expr {double($grid) / $dbu}] um grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# Cells: every one placed and legal
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Supply: every supply pin on a supply net, and every grid shape connected
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr loose
            if {$loose <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$loose} {
    fail "$loose supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no $net net"
    } elseif {[catch {check_power_grid -net $net} ok] || !$ok} {
        fail "check_power_grid -net $net"
    }
}

if {$failures} {
    puts "CHECK FAIL: $failures misses in mode $::env(SIGNOFF_MODE)"
    exit 1
}
puts "CHECK PASS: mode $::env(SIGNOFF_MODE)"
