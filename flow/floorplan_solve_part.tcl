# solve_part floorplan in its R0 frame, pin edge south
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_solve_part.tcl
read_verilog $::env(OUT)/synth.v
link_design solve_part

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Coefficient banks, found by their macro
set banks {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 coefficient banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Outline
# The width is two banks side by side with the column channel between them.
# The height gives 54% utilization of cells and SRAMs over the core, from the
# cell area estimate until a measured figure replaces it.
set site_width 0.48
set row_height 3.78
set sram_area [expr {4 * $bank_width * $bank_height}]
set core_width [expr {ceil((2 * $bank_width + $channel) / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $sram_area) / $utilization / $core_width / $row_height) * $row_height}]
# The margins keep the core's corner on the site and row grid
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2" \
    $core_width $core_height $die_width $die_height $cell_area $sram_area]
if {$outline_fixed && (abs($die_width - [lindex $die_size 0]) > 0.005 || abs($die_height - [lindex $die_size 1]) > 0.005)} {
    error [format "floorplan: the die would be %.2f x %.2f um, where the outline fixed at RTL freeze is %s um" \
        $die_width $die_height [join $die_size " x "]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Buffers from mapping go, repair_design rebuilds what the placement needs
remove_buffers

# Banks
# The far row sits flush with the north edge in R0, pins down into the lane
# band. The near row is mirrored (MX), pins up, above the south strip that holds
# the port registers and the stream register.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set far_y [expr {$core_top - $bank_height}]
set near_y [expr {$core_bottom + $strip_height}]
set east_x [expr {$core_right - $bank_width}]
set places [list \
    [list $core_left $near_y MX] [list $east_x $near_y MX] \
    [list $core_left $far_y R0] [list $east_x $far_y R0]]
foreach bank $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
}
foreach bank $banks {
    $bank setPlacementStatus FIRM
}

# Halos: no rows near a bank
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels between the banks of each row take only repair buffers, so that
# their mouths stay open for the column, refill and result wires
set channel_left [expr {$core_left + $bank_width}]
set channel_right $east_x
foreach y [list $near_y $far_y] {
    create_blockage -soft -region [list $channel_left $y $channel_right [expr {$y + $bank_height}]]
}

# Pins
# Every pin is on the south edge in the east half, which faces the die centre
# line when the partition sits north-west in R0. The groups run west to east
# from the column channel, so the refill and result buses are nearest the
# channel mouth, the wide current vector nearest the centre line, and clock,
# reset, ring and scan at the east end.
set pin_groups {
    {rf_valid rf_bank* rf_addr* rf_data*}
    {rs_valid rs_voltage*}
    {sv_start sv_slot* sv_shift*}
    {sv_current*}
    {rst_n clk ring_clk ring_rst_n ring_in ring_capture ring_update ring_out scan_en scan_mode scan_in* scan_out*}
}
set pins {}
foreach group $pin_groups {
    foreach pattern $group {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend pins {*}[lsort -dictionary $matched]
    }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "floorplan: [llength $pins] of [llength [$block getBTerms]] ports are in a pin group"
}
set pin_first [expr {ceil(($die_width / 2 + 2 * $halo) / $site_width) * $site_width}]
set pin_last [expr {floor(($die_width - 2 * $halo) / $site_width) * $site_width}]
set pin_pitch [expr {($pin_last - $pin_first) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x [expr {round(($pin_first + $index * $pin_pitch) / $site_width) * $site_width}]
    place_pin -pin_name $pin -layer $layer -location [list $x 0.4] -pin_size {0.2 0.8}
    incr index
}
puts [format "pins: %d on the south edge from x %.2f to %.2f um, pitch %.2f um" \
    [llength $pins] $pin_first $pin_last $pin_pitch]

# Input diode sites
# The top's wires join an input on its pin's layer, so the first gate behind
# the pin needs a diode that joins the pin on that layer or below. Placed
# after the repairs, the diode was legalized up to 13 um from its pin and the
# router joined it through Metal3, where the top's Metal2 and the partition's
# 43 um of Metal2 reached a hold cell unprotected (774 under the strict deck).
# Each input's diode site is reserved here, FIRM in the first row straight
# above the pin with its A pin under the pin's track; the route stage joins
# it to the input's net once the repairs have run (route_solve_part.tcl).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_offset [expr {round(0.48 * $dbu)}]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set reserved 0
set last_end [dict create]
foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xCenter] - $diode_offset}]
    set placed 0
    foreach row $rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {$x < [$row_box xMin] || $x + [$diode_master getWidth] > [$row_box xMax]
                || ([dict exists $last_end $y] && [dict get $last_end $y] > $x)} {
            continue
        }
        set inst [odb::dbInst_create $block $diode_master "input_diode_[incr reserved]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set last_end $y [expr {$x + [$diode_master getWidth]}]
        set placed 1
        break
    }
    if {!$placed} {
        error "floorplan: no row above input $pin takes its diode"
    }
}
puts "antennas: $reserved diode sites above the inputs"

write_db $::env(OUT)/floorplan.odb
