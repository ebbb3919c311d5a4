# Antenna diodes at the partition's inputs
# The top's wires reach an input only on its pin's layer or above, so a diode
# outside the partition, or a driver in the top, gives the first gate inside no
# protection while the lower metals are etched. A diode beside each input pin,
# joined on the pin's layer or below, protects every gate behind it. Its site
# is reserved by the floorplan, FIRM in the first row straight above the pin
# (floorplan_solve_part.tcl), so that the router's way from the pin to the
# gates passes over the diode's pin; here it joins the input's net.

proc level_diodes {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set offset [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    set sites [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $diode && [string match input_diode_* [$inst getName]]} {
            dict set sites [lindex [$inst getLocation] 0] $inst
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set x [expr {[[[lindex [$bterm getBPins] 0] getBBox] xCenter] - $offset}]
        if {![dict exists $sites $x]} {
            error "antennas: no diode site above input [$bterm getName]"
        }
        [[dict get $sites $x] findITerm A] connect $net
        dict unset sites $x
        incr count
    }
    if {[dict size $sites]} {
        error "antennas: [dict size $sites] diode sites match no input"
    }
    puts "antennas: $count diodes joined to the partition's inputs at their pins"

    add_sram_input_diodes 100
}
