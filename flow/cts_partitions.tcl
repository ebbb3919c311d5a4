# Partition clock branch
# The tree builder hangs each partition's clock pin (0.35 pF) on a leaf
# shared with flops, often 800 um away, so the pins' arrivals depend on the
# wire model and on where those flops sit. The first routed top had them
# 0.5 ns apart. The pins lie symmetric about the die's centre, so we take
# them off the tree and drive them from a branch of our own: a root buffer
# at the centre of the four pins, fed from the clock port, and a driver
# beside each pin on matched wires. The balance step then delays the branch
# as a whole.

proc partition_clocks_off {} {
    set ::partition_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "solve_part"} {
            continue
        }
        set pin [$inst findITerm clk]
        lappend ::partition_clock_pins $pin
        $pin disconnect
    }
    if {[llength $::partition_clock_pins] != 4} {
        error "cts: expected 4 partition clock pins, found [llength $::partition_clock_pins]"
    }
    puts "cts: 4 partition clock pins off the tree"
}

proc partition_clocks_on {port master offset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set source [[$block findBTerm $port] getNet]

    # Root at the centre of the pins
    set x 0
    set y 0
    foreach pin $::partition_clock_pins {
        set box [$pin getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set centre_x [expr {$x / 4}]
    set centre_y [expr {$y / 4}]
    set root [odb::dbInst_create $block $cell partition_clock_root]
    $root setLocation $centre_x $centre_y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $source
    set trunk [odb::dbNet_create $block partition_clock_trunk]
    $trunk setSigType CLOCK
    [$root findITerm X] connect $trunk

    # A driver beside each pin, on the band side
    set index 0
    foreach pin $::partition_clock_pins {
        set box [$pin getBBox]
        set pin_y [$box yCenter]
        set step [expr {round($offset * $dbu)}]
        set driver_y [expr {$pin_y > $centre_y ? $pin_y - $step : $pin_y + $step}]
        set driver [odb::dbInst_create $block $cell partition_clock_driver_$index]
        $driver setLocation [$box xCenter] $driver_y
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $trunk
        set net [odb::dbNet_create $block partition_clock_$index]
        $net setSigType CLOCK
        [$driver findITerm X] connect $net
        $pin connect $net
        puts [format "cts: %s/clk driven from %.1f %.1f um, %.0f um from the root" [[$pin getInst] getName] \
            [expr {double([$box xCenter]) / $dbu}] [expr {double($driver_y) / $dbu}] \
            [expr {(abs([$box xCenter] - $centre_x) + abs($driver_y - $centre_y)) / double($dbu)}]]
        incr index
    }
    set ::partition_clock_root $root
}
