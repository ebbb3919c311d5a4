# Clock nets within the fanout limit and with sharp edges at the flops

# Move some loads of a net behind a new buffer placed at their centre
proc buffer_loads {net loads master name} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach pin $loads {
        set box [$pin getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach pin $loads {
        $pin disconnect
        $pin connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
}

proc clock_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $pin
        }
    }
    return $loads
}

proc pin_x {pin} {
    return [lindex [[$pin getInst] getLocation] 0]
}

# The tree builder leaves a few branch nets over the fanout limit (16 loads
# on one gated tree). Their loads go behind buffers in groups by position.
proc split_clock_fanout {buffer limit} {
    set master [[ord::get_db] findMaster $buffer]
    set index 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [clock_loads $net]
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            buffer_loads $net [lrange $loads $first [expr {$first + $limit - 1}]] $master clock_split_[incr index]
        }
        puts "clock: [$net getName] had [llength $loads] loads, now split"
    }
}

# The tree builder clusters flops by distance and does not see the banks, so
# a few leaves reach flops on the far side of a bank by a long detour. Flops
# and SRAMs whose clock edge is slower than the limit get a buffer of their
# own beside them. A partition's clock pin is left to the tree, since a
# buffer there would add to the latency that the tree balanced.
proc buffer_slow_clock_pins {buffer max_slew} {
    set master [[ord::get_db] findMaster $buffer]
    set slow [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set iterm [sta::sta_to_db_pin $pin]
        if {$slew ne "" && $slew > $max_slew && [[[$iterm getInst] getMaster] getName] ne "solve_part"} {
            dict lappend slow [[$iterm getNet] getName] $iterm
        }
    }
    set index 0
    dict for {name loads} $slow {
        buffer_loads [[ord::get_db_block] findNet $name] $loads $master clock_edge_[incr index]
    }
    puts "clock: [dict size $slow] nets had flops with clock edges over $max_slew ns"
    return [dict size $slow]
}
