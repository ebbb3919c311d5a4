# Antenna diodes behind the partitions' outputs
# A partition joins a net only on its pin's layer, so a gate that a partition
# drives has no driver below that layer while the lower metals are etched. A
# diode goes beside every such gate. The partition's inputs carry a diode of
# their own inside the partition, which its abstract states.

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set name "partition_diode_[incr ::partition_diodes]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc level_diodes {} {
    set block [ord::get_db_block]
    set ::partition_diodes 0
    foreach part [$block getInsts] {
        if {[[$part getMaster] getName] ne "solve_part"} {
            continue
        }
        foreach pin [$part getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isInputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
                    set box [$inst getBBox]
                    add_diode $net [$box xMin] [$box yMin]
                }
            }
        }
    }
    puts "antennas: $::partition_diodes diodes beside the gates that the partitions drive"

    add_sram_input_diodes 100
}
