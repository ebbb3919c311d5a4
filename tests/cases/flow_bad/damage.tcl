# Deliberately bad database for check-flow-bad: one bank moved off the
# manufacturing grid onto another, and one cell taken off its supply
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
        lappend banks $inst
    }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation [expr {$x + 1}] $y

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

[lindex $banks 1] setPlacementStatus FIRM

write_db $::env(BAD_DB)
