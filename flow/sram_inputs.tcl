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
# climbs toward the driver. The first strict read found 226 behind a bank's
# address pin (0.20 um2 of gate, as the SRAM's LEF states), fed by 180 um of
# Metal2 and the SRAM's own 8.9 um2 from a driver joined through Metal3,
# where check_antennas, which counts a diode wherever it joins, saw none. Every
# SRAM input whose driver stands more than 100 um away gets a diode beside
# its pin. Legalized next to the pin, one diode stood 4 um aside and the
# router joined it through Metal3, leaving 180 um of Metal2 on the gate
# (226 again). The diode is therefore fixed with its A pin under the SRAM
# pin's track, in the first row beyond the halo on the pin's side, or the
# next row out where another diode or fixed cell stands.

proc add_sram_input_diodes {distance} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$distance * $dbu}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [$diode getWidth]
    set a_offset [expr {round(0.72 * $dbu)}]

    # Fixed cells that a diode must not cover
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }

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
            set below [expr {[$near yCenter] - [$box yMin] < [$box yMax] - [$near yCenter]}]

            # Rows on the pin's side, nearest first
            set rows {}
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {($below && [$row_box yMax] <= [$box yMin]) || (!$below && [$row_box yMin] >= [$box yMax])} {
                    lappend rows [list [expr {$below ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}] $row]
                }
            }
            set placed 0
            foreach entry [lsort -integer -index 0 $rows] {
                lassign $entry gap row
                if {$gap > 40 * $dbu} {
                    break
                }
                set row_box [$row getBBox]
                set x [expr {[$row_box xMin] + (([$near xCenter] - $a_offset - [$row_box xMin]) / $site) * $site}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set y [$row_box yMin]
                set free 1
                foreach other $fixed {
                    if {[$other xMin] < $x + $width && $x < [$other xMax] && [$other yMin] < [$row_box yMax] && $y < [$other yMax]} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                set inst [odb::dbInst_create $block $diode "sram_input_diode_[incr count]"]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                [$inst findITerm A] connect $net
                lappend fixed [$inst getBBox]
                set placed 1
                break
            }
            if {!$placed} {
                # No free site within 40 um: legalized where it can stand
                puts "antennas: no free site in line with [$sram getName]/[[$pin getMTerm] getName], its diode is legalized"
                set inst [odb::dbInst_create $block $diode "sram_input_diode_[incr count]"]
                $inst setLocation [$near xCenter] [expr {$below ? [$box yMin] - [$diode getHeight] : [$box yMax]}]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
            }
        }
    }
    puts "antennas: $count diodes fixed below far-driven SRAM inputs"
    return $count
}
