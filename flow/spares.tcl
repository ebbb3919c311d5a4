# Spare cell islands, sourced by place.tcl after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Logic of each island, by the first level of the instance name ("-" for the
# level's own cells outside every unit)
set islands {}
set members [dict create]
foreach {island pattern} $spare_islands {
    if {$island ni $islands} {
        lappend islands $island
        dict set members $island {}
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "-" : [string range $name 0 [expr {$slash - 1}]]}]
    foreach {island pattern} $spare_islands {
        if {[string match $pattern $unit]} {
            dict lappend members $island $inst
            break
        }
    }
}

# Space that an island may not take: macros with their halo, hard blockages
set halo_dbu [expr {round($halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc island_is_free {x0 y0 x1 y1 core taken} {
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $taken {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

# Candidate shifts of an island on a 10 um grid, nearest first
set step [expr {10 * $dbu}]
set shifts {}
for {set i -60} {$i <= 60} {incr i} {
    for {set j -60} {$j <= 60} {incr j} {
        lappend shifts [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
    }
}
set shifts [lsort -integer -index 0 $shifts]

set tielo [$db findMaster sg13g2_tielo]
set spares_made {}
set ties_made {}
set nets_made {}
foreach island $islands {
    set logic [dict get $members $island]
    if {![llength $logic]} {
        error "spares: island $island matches no placed cell"
    }

    # Centroid of the island's logic
    set sum_x 0
    set sum_y 0
    foreach inst $logic {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centre_x [expr {$sum_x / [llength $logic]}]
    set centre_y [expr {$sum_y / [llength $logic]}]

    # Spares, a group at a time
    set spares {}
    for {set group 0} {$group < $spare_groups} {incr group} {
        foreach {cell count} $spare_group {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell in the library"
            }
            for {set k 0} {$k < $count} {incr k} {
                lappend spares [odb::dbInst_create $block $master spare_${island}_[llength $spares]]
            }
        }
    }

    # Rows of the island at a quarter of full density: one cell width free
    # after each cell and an empty row between rows, so that legalization
    # moves little of the logic around it
    set area 0
    foreach inst $spares {
        set area [expr {$area + 2.0 * [[$inst getMaster] getWidth] * 2 * $row_height}]
    }
    set width [expr {round(sqrt($area))}]
    set x 0
    set y 0
    set offsets {}
    foreach inst $spares {
        set cell_width [[$inst getMaster] getWidth]
        if {$x > 0 && $x + $cell_width > $width} {
            set x 0
            incr y [expr {2 * $row_height}]
        }
        lappend offsets [list $x $y]
        incr x [expr {2 * $cell_width}]
    }
    set height [expr {$y + $row_height}]

    # Nearest free spot to the centroid
    set origin ""
    foreach shift $shifts {
        set x0 [expr {$centre_x + [lindex $shift 1] - $width / 2}]
        set y0 [expr {$centre_y + [lindex $shift 2] - $height / 2}]
        if {[island_is_free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $core $taken]} {
            set origin [list $x0 $y0]
            break
        }
    }
    if {$origin eq ""} {
        error "spares: no free spot within 600 um of the $island logic"
    }
    lassign $origin x0 y0
    foreach inst $spares offset $offsets {
        $inst setLocation [expr {$x0 + [lindex $offset 0]}] [expr {$y0 + [lindex $offset 1]}]
        $inst setPlacementStatus PLACED
    }

    # Inputs tied low, flops apart from gates. A tie cell takes at most
    # spare_tie_loads pins and sits at the mean of its loads.
    set ties 0
    foreach kind {gate flop} {
        set pins {}
        foreach inst $spares {
            set is_flop [string match sg13g2_df* [[$inst getMaster] getName]]
            if {$is_flop == ($kind eq "flop")} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend pins $iterm
                    }
                }
            }
        }
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
            set name spare_${island}_tie[incr ties]
            set tie [odb::dbInst_create $block $tielo $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm L_LO] connect $net
            set sum_x 0
            set sum_y 0
            set loads [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]]
            foreach pin $loads {
                $pin connect $net
                lassign [[$pin getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
            }
            $tie setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
            $tie setPlacementStatus PLACED

            lappend ties_made $tie
            if {$kind eq "gate"} {
                lappend nets_made $net
            }
        }
    }
    lappend taken [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] \
        [expr {$x0 + $width + $halo_dbu}] [expr {$y0 + $height + $halo_dbu}]]

    set spares_made [concat $spares_made $spares]
    set distance [expr {hypot($x0 + $width / 2 - $centre_x, $y0 + $height / 2 - $centre_y) / $dbu}]
    puts [format "spares: island %s at (%.1f, %.1f) um, %d cells and %d ties beside %d cells of its logic, %.0f um from their centroid" \
        $island [expr {($x0 + $width / 2.0) / $dbu}] [expr {($y0 + $height / 2.0) / $dbu}] \
        [llength $spares] $ties [llength $logic] $distance]
}

# Supply pins first, since global_connect skips a dont_touch cell (ODB-0383).
# A dont_touch flop stops the tree builder (ODB-0370), so flops and their tie
# nets stay free.
global_connect
foreach inst [concat $spares_made $ties_made] {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $nets_made {
    $net setDoNotTouch 1
}
