# Antenna diodes at the partition's inputs
# The top's wires reach an input only on its pin's layer or above, so a diode
# outside the partition, or a driver in the top, gives the first gate inside no
# protection while the lower metals are etched. A diode beside each input pin,
# joined on the pin's layer or below, protects every gate behind it.

proc level_diodes {} {
    global scan_chains
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set clocks [dict values $scan_chains]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks
            || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set inst [odb::dbInst_create $block $diode "input_diode_[incr count]"]
        $inst setLocation [$box xMin] [expr {[$core yMin] + ($count % 4) * $row_height}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
    }
    puts "antennas: $count diodes beside the partition's inputs"

    add_sram_input_diodes 100
}
