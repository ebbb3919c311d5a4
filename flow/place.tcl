# Placement of one level
read_db $::env(OUT)/pdn.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
read_sdc $::env(SDC)

# Global placement
set_dont_use [list sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*]
global_placement -timing_driven -density [env_or PLACE_DENSITY 0.60] -pad_left 1 -pad_right 1
write_db $::env(OUT)/global_place.odb

# Spare islands beside the logic they serve
source $::env(FLOW_DIR)/spares.tcl

# Scan chains follow the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement

# Setup repair on the legal placement, then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
write_db $::env(OUT)/place_legal.odb
