# Mirroring and the placement's last checks
# We mirror in a session of our own that reads the legal placement back.
# Run straight after the threaded repairs, optimize_mirroring visits nets in
# an order that follows their memory addresses, and two cells flipped or not
# from run to run.
read_db $::env(OUT)/place_legal.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
optimize_mirroring
check_placement -verbose

# New buffers onto the supply nets
global_connect
source $::env(FLOW_DIR)/spare_check.tcl
check_spares place

write_db $::env(OUT)/place.odb
