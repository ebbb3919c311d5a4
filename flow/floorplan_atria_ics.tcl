# atria_ics floorplan
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_atria_ics.tcl
read_verilog $::env(OUT)/synth.v
link_design atria_ics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Partitions
set parts [instances_of solve_part]
if {[llength $parts] != 4} {
    error "floorplan: expected 4 partitions, found [llength $parts]"
}
set part_master [[lindex $parts 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# Outline
# Two partitions and the channel between them side by side, two partitions
# and the band between them stacked. The partitions sit flush with the die's
# edges. The rows stop a little short of the edges, since pdngen turns rails
# that touch the die's edge into supply pins.
set die_width [expr {2 * $part_width + $channel}]
set die_height [expr {2 * $part_height + $band_height}]
set band_bottom $part_height
set band_top [expr {$part_height + $band_height}]
puts [format "outline: die %.2f x %.2f um (%.2f:1), band %.2f to %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $band_bottom $band_top]
if {$outline_fixed && (abs($die_width - [lindex $die_size 0]) > 0.005 || abs($die_height - [lindex $die_size 1]) > 0.005)} {
    error [format "floorplan: the die would be %.2f x %.2f um, where the outline fixed at RTL freeze is %s um" \
        $die_width $die_height [join $die_size " x "]]
}
set inset_x 4.8
set inset_y 3.78
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# Routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Buffers from mapping go, repair_design rebuilds what the placement needs
remove_buffers

# Partitions face the band with their pin edge: u_part0 north-west in R0,
# u_part1 north-east in MY, u_part2 south-west in MX and u_part3 south-east in
# R180. They reach beyond the core to the die's edges, where place_macro
# refuses them, so they are placed in the database directly.
set east_x [expr {$part_width + $channel}]
set places [list [list 0 $band_top R0] [list $east_x $band_top MY] [list 0 0 MX] [list $east_x 0 R180]]
foreach part $parts place $places {
    lassign $place x y orientation
    $part setOrient $orientation
    $part setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$part getBBox]
    puts [format "partition %s from (%.2f, %.2f) to (%.2f, %.2f) in %s" [$part getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $orientation]
}

# Top SRAMs lie along the band's edges at its ends, clear of the partitions'
# pin clusters, with their pin edge turned into the band. The tag store serves
# the lookup at the west end, the engine's two SRAMs the east end.
set tag [instances_of RM_IHPSG13_1P_64x64_*]
set stamps [instances_of RM_IHPSG13_1P_256x32_*]
set work [instances_of RM_IHPSG13_2P_256x32_*]
if {[llength $tag] != 1 || [llength $stamps] != 1 || [llength $work] != 1} {
    error "floorplan: expected one tag, one stamp and one work SRAM"
}
set tag_height [microns [[$tag getMaster] getHeight]]
set work_width [microns [[$work getMaster] getWidth]]
set work_height [microns [[$work getMaster] getHeight]]
set stamps_width [microns [[$stamps getMaster] getWidth]]
place_macro -macro_name [$tag getName] -location [list $sram_inset [expr {$band_top - $tag_height}]] -orientation R0 -exact
place_macro -macro_name [$work getName] \
    -location [list [expr {$die_width - $sram_inset - $work_width}] [expr {$band_top - $work_height}]] -orientation R0 -exact
place_macro -macro_name [$stamps getName] \
    -location [list [expr {$die_width - $sram_inset - $stamps_width}] $band_bottom] -orientation MX -exact
foreach inst [concat $parts $tag $stamps $work] {
    $inst setPlacementStatus FIRM
}

# Halos: no cells near a partition or an SRAM. cut_rows left a row inside
# u_part0 along its south edge (the first full pass: its rails shorted to the
# partition's obstruction), so every row that still meets a macro or its halo
# is cut here as well, and a hard blockage holds the halo.
cut_rows
proc trim_rows {boxes} {
    set block [ord::get_db_block]
    set trimmed 0
    set again 1
    while {$again} {
        set again 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            foreach keep $boxes {
                lassign $keep x0 y0 x1 y1
                if {!([$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax])} {
                    continue
                }
                set site [$row getSite]
                set pitch [$row getSpacing]
                set name [$row getName]
                lassign [$row getOrigin] origin_x origin_y
                set orient [$row getOrient]
                set left [expr {($x0 - [$box xMin]) / $pitch}]
                set right_start [expr {[$box xMin] + (($x1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
                set right [expr {([$box xMax] - $right_start) / $pitch}]
                odb::dbRow_destroy $row
                if {$left > 0} {
                    odb::dbRow_create $block ${name}_w $site [$box xMin] $origin_y $orient HORIZONTAL $left $pitch
                }
                if {$right > 0} {
                    odb::dbRow_create $block ${name}_e $site $right_start $origin_y $orient HORIZONTAL $right $pitch
                }
                incr trimmed
                set again 1
                break
            }
            if {$again} {
                break
            }
        }
    }
    puts "floorplan: $trimmed rows cut where they met a macro's halo"
}
set keep_out {}
foreach inst [concat $parts $tag $stamps $work] {
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
trim_rows $keep_out
foreach inst [concat $parts $tag $stamps $work] {
    set box [$inst getBBox]
    create_blockage -region [list [expr {max(0, [microns [$box xMin]] - $halo)}] [expr {max(0, [microns [$box yMin]] - $halo)}] \
        [expr {min($die_width, [microns [$box xMax]] + $halo)}] [expr {min($die_height, [microns [$box yMax]] + $halo)}]]
}

# The channels between the partitions are plain, with room for buffers only
foreach y [list 0 $band_top] {
    create_blockage -soft -region [list $part_width $y $east_x [expr {$y + $part_height}]]
}

# Pins
# Model engine pins on the west edge and output block pins on the east edge,
# both within the band. Clock, resets, ring and scan on the south edge in the
# channel between u_part2 and u_part3, with clk in its middle.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}
proc place_row {pins edge first last layers} {
    set step [expr {($last - $first) / max(1, [llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$first + $index * $step}]
        switch $edge {
            west { set location [list 0.4 [expr {round($along / 0.42) * 0.42}]]; set size {0.8 0.2} }
            east { set location [list [expr {$::die_width - 0.4}] [expr {round($along / 0.42) * 0.42}]]; set size {0.8 0.2} }
            south { set location [list [expr {round($along / 0.48) * 0.48}] 0.4]; set size {0.2 0.8} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "pins: %d on the %s edge from %.2f to %.2f um" [llength $pins] $edge $first $last]
}
# The side pins keep to the stretch of each edge that no SRAM shields. The
# first clean build had the east pins along the whole band, and the nets of
# those beside the engine's SRAMs, squeezed through the 50 um strip east of
# them, overflowed global routing (87 gcells).
set stamps_height [microns [[$stamps getMaster] getHeight]]
set band_first [expr {$band_bottom + 2 * $halo}]
set west_last [expr {$band_top - $tag_height - $halo}]
set east_first [expr {$band_bottom + $stamps_height + $halo}]
set east_last [expr {$band_top - $work_height - $halo}]
place_row [ports_matching {me_valid me_ready me_state* me_current*}] west $band_first $west_last {Metal3 Metal5}
place_row [ports_matching {ob_valid ob_ready ob_hit ob_voltage*}] east $east_first $east_last {Metal3 Metal5}
set south [ports_matching {rst_n ring_clk ring_rst_n ring_in ring_capture ring_update ring_out scan_en scan_mode scan_in* scan_out*}]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk]
place_row $south south [expr {$part_width + 2 * $halo}] [expr {$east_x - 2 * $halo}] {Metal2 Metal4}

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: [expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}

write_db $::env(OUT)/floorplan.odb
