# Clock trees of one level, then repair against the propagated clocks
read_db $::env(OUT)/place.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/tie_fanout.tcl
source $::env(FLOW_DIR)/cts_srams.tcl
source $::env(FLOW_DIR)/cts_partitions.tcl
source $::env(FLOW_DIR)/clock_repair.tcl
source $::env(FLOW_DIR)/sram_inputs.tcl
read_sdc $::env(SDC)
set_dont_use $dont_use

# Tie nets
split_tie_fanout 8

# SRAM and partition clock pins off the tree
sram_clocks_off
if {[info exists partition_clock_offset]} {
    partition_clocks_off
}

# Trees for clk and ring_clk
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take 8
# sinks at most. No non-default rule goes on the trunk, since repair_timing
# then stops with ODB-0445. Dummy loads are left out, because the tree
# builder finds no physical master for them here (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# SRAMs, partitions and fanout after the tree
sram_clocks_on
if {[info exists partition_clock_offset]} {
    partition_clocks_on clk sg13g2_buf_16 $partition_clock_offset
}
split_clock_fanout sg13g2_buf_8 8

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The top's sinks within the skew window, against the partitions' latency
if {[info exists clock_balance_window]} {
    source $::env(FLOW_DIR)/clock_balance.tcl
    balance_clock clk $clock_balance_window $clock_balance_slew_allowance \
        sg13g2_buf_8 {sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0} 8
    read_sdc $::env(SDC)
}

estimate_parasitics -placement
detailed_placement
write_db $::env(OUT)/cts_tree.odb

# Shift paths share the functional clocks, so scan_en is left free here and
# hold repair covers the chains in the same pass
unset_case_analysis [get_ports scan_en]

# Repair on both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -sequence "unbuffer,sizeup,swap,buffer" -verbose
place_delay_cells_at_srams
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUT)/cts.odb

# Tree and slack
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
source $::env(FLOW_DIR)/spare_check.tcl
check_spares cts
