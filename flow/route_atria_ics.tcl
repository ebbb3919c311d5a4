# Antenna diodes at the partitions' edges
# The partitions' abstract has no antenna values, so a net across a partition
# edge can break the rule in the GDS while check_antennas passes. A diode goes
# beside every partition input and beside every gate that a partition drives.

set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set name "partition_diode_[incr ::partition_diodes]"
    set inst [odb::dbInst_create $block $::diode $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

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
            set box [$pin getBBox]
            add_diode $net [$box xCenter] [$box yCenter]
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
puts "antennas: $::partition_diodes diodes beside the partitions' pins"

global_connect
detailed_placement
check_placement -verbose
