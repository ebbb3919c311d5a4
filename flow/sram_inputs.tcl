# Delay cells beside the SRAM inputs they drive
# Hold repair places a delay cell near the register it delays, so the delay
# cell, the weakest driver in the kit, then drives the wire to the SRAM. At
# the top one sg13g2_dlygate4sd3_1 drove a work SRAM address pin 213 um away
# with 0.61 ns of slew at slow, over the pin's 0.595 ns limit. A delay cell
# whose only load is an SRAM input is moved beside that pin, so the register
# or buffer ahead of it drives the wire. Legalize afterwards.

proc place_delay_cells_at_srams {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        if {![string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
            continue
        }
        set pin [$load getBBox]
        set macro [[$load getInst] getBBox]
        set cell [$inst getBBox]
        set near [expr {20 * [$block getDbUnitsPerMicron]}]
        if {abs([$pin xCenter] - [$cell xMin]) + abs([$pin yCenter] - [$cell yMin]) <= $near} {
            continue
        }
        if {[$pin yCenter] - [$macro yMin] < [$macro yMax] - [$pin yCenter]} {
            set y [expr {[$macro yMin] - [[$inst getMaster] getHeight]}]
        } else {
            set y [$macro yMax]
        }
        $inst setLocation [$pin xCenter] $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "sram inputs: $moved delay cells moved beside the SRAM pins they drive"
    return $moved
}

# Antenna diodes at far-driven SRAM inputs
# An SRAM input gate sees the Metal2 that reaches its pin before the router
# climbs toward the driver, and the kit's deck reads the SRAM's gate at about
# two thirds of the 0.20 um2 that its LEF states. The first strict read found
# 226 behind a bank's address pins, fed by 160 to 190 um of Metal2 from a
# driver joined through Metal3, where check_antennas saw no violation. Every
# SRAM input whose driver stands more than 100 um away gets a diode beside
# its pin. Legalize afterwards.

proc add_sram_input_diodes {distance} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach sram [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
            continue
        }
        set box [$sram getBBox]
        foreach pin [$sram getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set near [$pin getBBox]
            set far [$driver getBBox]
            if {abs([$near xCenter] - [$far xCenter]) + abs([$near yCenter] - [$far yCenter]) <= $limit} {
                continue
            }
            if {[$near yCenter] - [$box yMin] < [$box yMax] - [$near yCenter]} {
                set y [expr {[$box yMin] - [$diode getHeight]}]
            } else {
                set y [$box yMax]
            }
            set inst [odb::dbInst_create $block $diode "sram_input_diode_[incr count]"]
            $inst setLocation [$near xCenter] $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
        }
    }
    puts "antennas: $count diodes beside far-driven SRAM inputs"
    return $count
}
