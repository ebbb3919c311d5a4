# Spare cells against the level's settings, after each stage that may move them

proc check_spares {stage} {
    global spare_islands spare_groups spare_group spare_tie_loads
    set block [ord::get_db_block]

    # Planned mix of one island
    set planned [dict create]
    foreach {cell count} $spare_group {
        dict incr planned $cell [expr {$count * $spare_groups}]
    }
    set islands {}
    foreach {island pattern} $spare_islands {
        if {$island ni $islands} {
            lappend islands $island
        }
    }

    set misses {}
    set found [dict create]
    set ties 0
    set spare_area 0
    set logic 0
    set logic_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        set name [$inst getName]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {![string match spare_* $name]} {
            if {![$master isBlock] && ![string match sg13g2_fill* $cell]} {
                incr logic
                set logic_area [expr {$logic_area + $area}]
            }
            continue
        }
        set spare_area [expr {$spare_area + $area}]
        set island [lindex [split $name _] 1]
        if {$island ni $islands} {
            lappend misses "$name belongs to no island"
            continue
        }
        if {![$inst isPlaced]} {
            lappend misses "$name is not placed"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend misses "$name/[[$iterm getMTerm] getName] is on no supply net"
            }
        }

        # Tie cells: a spare net of at most spare_tie_loads spare pins
        if {$cell eq "sg13g2_tielo"} {
            incr ties
            set net [[$inst findITerm L_LO] getNet]
            if {![$inst isDoNotTouch]} {
                lappend misses "$name has lost its dont_touch"
            }
            if {$net eq "NULL"} {
                lappend misses "$name drives no net"
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match spare_* [$load getName]]} {
                    incr loads
                } elseif {[[$load getMaster] getName] ne "sg13g2_antennanp"} {
                    lappend misses "[$net getName] drives [$load getName], which is no spare"
                }
            }
            if {$loads > $spare_tie_loads} {
                lappend misses "[$net getName] drives $loads pins, more than $spare_tie_loads"
            }
            continue
        }

        # Spares: every input on a spare tie, every output open
        dict incr found "$island $cell"
        if {![string match sg13g2_df* $cell] && ![$inst isDoNotTouch]} {
            lappend misses "$name has lost its dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
                    lappend misses "$name/$pin is not on a spare tie net"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend misses "$name/$pin drives [$net getName]"
            }
        }
    }

    # Mix of each island
    set spares 0
    foreach island $islands {
        dict for {cell count} $planned {
            set have [expr {[dict exists $found "$island $cell"] ? [dict get $found "$island $cell"] : 0}]
            incr spares $have
            if {$have != $count} {
                lappend misses "island $island holds $have $cell, planned $count"
            }
        }
    }
    dict for {key count} $found {
        if {![dict exists $planned [lindex $key 1]]} {
            lappend misses "island [lindex $key 0] holds $count [lindex $key 1], which is not planned"
        }
    }

    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "cells after %s: %d logic and buffers (%.0f um2), %d spares and %d spare ties aside (%.0f um2) in %d islands" \
        $stage $logic [expr {$logic_area / $square}] $spares $ties [expr {$spare_area / $square}] [llength $islands]]
    foreach miss [lrange $misses 0 19] {
        puts "spares: $miss"
    }
    if {[llength $misses]} {
        error "spares: [llength $misses] misses after $stage"
    }
}
