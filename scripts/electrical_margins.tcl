# Smallest slew and capacitance margins of one level at the slow corner, on sign-off's parasitics (sta)

proc require {path what} {
    if {![file readable $path]} {
        error "electrical_margins: no $what at $path"
    }
    return $path
}

set level $::env(LEVEL)
set netlist [require $::env(NETLIST) "netlist"]
set spef [require $::env(SPEF) "SPEF"]
set sdc [require $::env(SDC) "SDC"]
set report_path $::env(REPORT)

# Cells and SRAMs at slow, the partition by its own view
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib "cell Liberty"]
foreach sram {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
} {
    read_liberty [require $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib "SRAM Liberty"]
}
if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
    read_liberty [require $::env(PART_LIB) "partition Liberty"]
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The pin with the least slack of each kind, and the least slack over limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -digits 4
set text [sta::redirect_string_end]
set lines {}
foreach kind {slew capacitance} {
    set pattern [expr {$kind eq "slew" ? "max slew" : "max capacitance"}]
    set start [string first $pattern $text]
    if {$start < 0} {
        error "electrical_margins: no $pattern section in the report"
    }
    set row ""
    foreach line [lrange [split [string range $text $start end] \n] 1 end] {
        if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value slack]} {
            set row [list $pin $limit $value $slack]
            break
        }
    }
    if {$row eq ""} {
        error "electrical_margins: no pin row under $pattern"
    }
    lassign $row pin limit value slack
    set ratio [expr {$kind eq "slew" ? [sta::max_slew_check_slack_limit] : [sta::max_capacitance_check_slack_limit]}]
    lappend lines [format "%s %s: least slack at %s, %s against %s (%.1f%% of its limit left), least over all pins %.1f%%" \
        $level $kind $pin $value $limit [expr {100.0 * $slack / $limit}] [expr {100.0 * $ratio}]]
}

file mkdir [file dirname $report_path]
set file [open $report_path w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
