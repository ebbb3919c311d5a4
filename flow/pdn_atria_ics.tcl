# atria_ics power grid
read_db $::env(OUT)/scan.odb
source $::env(FLOW_DIR)/common.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: TopMetal2 over the whole die, TopMetal1 and rails in the band and channels
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 straps are their supply pins
define_pdn_grid -name partitions -macro -cells solve_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins. The tag
# store's array supply covers only its upper 19 um, which the second power
# strap crosses.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -halo 2.0 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Supply pins at the strap ends
# The chip's grid joins the TopMetal2 straps at the west and east edges only,
# so the grid has no pins along the straps, and the drop along each strap is
# counted. pdngen puts a pin where a strap meets the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
    set ends 0
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"
                || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])
                || [$box xMax] - [$box xMin] > 10 * [$block getDbUnitsPerMicron]} {
                error "pdn: $name pin at [$box xMin] [$box yMin] is not at a strap end"
            }
            incr ends
        }
    }
    if {$ends == 0} {
        error "pdn: $name has no pins"
    }
    puts "pdn: $name has pins at $ends strap ends on TopMetal2"
}

write_db $::env(OUT)/pdn.odb
