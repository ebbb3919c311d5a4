# solve_part power grid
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

# Core grid, its TopMetal1 straps the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid
# The banks' supply pins run upright on Metal4 over their whole height, so
# Metal5 straps across every bank reach them. The straps leave most Metal5
# tracks over the banks to signals.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 2.0 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUT)/pdn.odb
