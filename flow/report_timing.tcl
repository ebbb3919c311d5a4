# Setup at slow and hold at fast for one mode, appended to REPORT
read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/common.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
set stage [file rootname [file tail $::env(STAGE_DB)]]

proc figure {value} {
    return [format %.3f [sta::time_sta_ui $value]]
}

# Summary
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [figure [sta::worst_slack_scene $slow max]]
set setup_tns [figure [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns [figure [sta::worst_slack_scene $fast min]]
set hold_tns [figure [sta::total_negative_slack_scene_cmd $fast min]]
set file [open $report a]
puts $file "mode $mode, $stage: setup at slow WNS $setup_wns ns TNS $setup_tns ns, hold at fast WNS $hold_wns ns TNS $hold_tns ns"
close $file

# Worst setup slack of each unit
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cut [string last / $endpoint]
    if {$cut < 0} {
        set unit "(ports)"
    } elseif {[string first / [set inst [string range $endpoint 0 [expr {$cut - 1}]]]] < 0} {
        set unit [expr {[string match sg13g2_* [get_property [get_cells $inst] ref_name]] ? "(own cells)" : $inst}]
    } else {
        set unit [lindex [split $endpoint /] 0]
    }
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [get_property $path slack] $endpoint]
    }
}
set file [open $report a]
puts $file "\n==== $mode: worst setup slack by unit at slow"
dict for {unit entry} $worst {
    puts $file [format "%-24s %8.3f ns  %s" $unit [lindex $entry 0] [lindex $entry 1]]
}
close $file

# Worst paths
sta::redirect_file_append_begin $report
puts "\n==== $mode: worst setup endpoints at slow"
report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -format end
puts "\n==== $mode: worst hold endpoints at fast"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
puts "\n==== $mode: worst setup paths at slow"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
puts "\n==== $mode: worst hold path at fast"
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 3
sta::redirect_file_end
