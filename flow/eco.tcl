# ECO on a routed level: hold and capacitance repair on extracted parasitics
#
# Global routing moves hold at the SRAM inputs and on long nets by up to
# 0.1 ns before detailed routing and extraction. The top's first routed run
# at the frozen outline missed hold by up to 0.108 ns at slow on the
# partitions' returns into u_collect, and three SRAM data outputs drove up
# to 85.5 fF against their 64 fF limit. The partition's first build from an
# empty folder missed by 13 ps at two bank inputs. The repair runs on the
# extracted parasitics of both corners, after the top's clock trim.
# Hold margin on the extracted parasitics, for the difference from sign-off's
# own extraction
set eco_hold_margin 0.05

read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set eco_dir $::env(ECO_DIR)
foreach corner $corner_names {
    read_spef -corner $corner $eco_dir/$corner.spef
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -max_slew -violators

source $::env(FLOW_DIR)/eco_route.tcl
eco_begin

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin -verbose

eco_finish eco $eco_dir
