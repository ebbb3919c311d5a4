# SRAMs on the register tree
# The tree builder puts SRAMs on a macro tree of their own and pads it with
# delay buffers to the flops' latency, which left the banks 0.3 ns late and
# broke hold at their inputs. At the top the partitions share that macro
# tree and would delay the SRAMs further. So the SRAMs come off their clock
# net before the tree, and each gets a buffer of its own beside its clock
# pin after it, fed from the register tree some levels above the leaf nearest
# to the pin. Clocked a stage before the flops, a bank gains on its long read
# path and on the hold time of its inputs (0.35 ns at fast).

proc sram_clocks_off {} {
    set ::sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] in {A_CLK B_CLK} && [$pin getNet] ne "NULL"} {
                lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
                $pin disconnect
            }
        }
    }
    puts "cts: [llength $::sram_clock_pins] SRAM clock pins off the tree"
}

# Buffers below a clock net, and the nets that reach flops
proc register_leaves {net_name} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set flops 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend queue [[[$load getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_*df* [$master getName]]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc sram_clocks_on {} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_8]
    set index 0
    foreach entry $::sram_clock_pins {
        lassign $entry pin net_name
        set box [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] found pin_x pin_y
        if {!$found} {
            set pin_x [$box xCenter]
            set pin_y [$box yCenter]
        }

        # Nearest leaf whose feed, some levels up, has room for one more load
        set best ""
        set best_distance 1e18
        foreach leaf [register_leaves $net_name] {
            set driver [driver_of $leaf]
            set feed [[[$driver getInst] findITerm A] getNet]
            for {set level 0} {$level < $::sram_clock_lead} {incr level} {
                set above [driver_of $feed]
                if {$above eq "NULL" || ![string match sg13g2_buf_* [[[$above getInst] getMaster] getName]]} {
                    break
                }
                set feed [[[$above getInst] findITerm A] getNet]
            }
            if {[llength [$feed getITerms]] >= 8} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $feed
            }
        }
        if {$best eq ""} {
            error "cts: no leaf of $net_name can take the clock of [[$pin getInst] getName]"
        }

        set name "sram_clock_buffer_[incr index]"
        set inst [odb::dbInst_create $block $buffer $name]
        $inst setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $best
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        $pin connect $net
        puts [format "cts: %s/%s from %s, %.0f um from its leaf" [[$pin getInst] getName] [[$pin getMTerm] getName] \
            $name [expr {$best_distance / 1000.0}]]
    }
}
