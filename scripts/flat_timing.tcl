# Flat timing of the top and its four partitions in one mode and corner (sta)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require {path what} {
    if {![file readable $path]} {
        error "flat_timing: no $what at $path"
    }
    return $path
}

set mode [env_or MODE func]
set corner [env_or CORNER slow]
set clock_tree [env_or CLOCK_TREE built]
set top_netlist [require [env_or TOP_NETLIST build/atria_ics/final.v] "top netlist"]
set part_netlist [require [env_or PART_NETLIST build/solve_part/eco/final.v] "partition netlist"]
set top_spef [require [env_or TOP_SPEF build/atria_ics/$corner.spef] "top SPEF"]
set part_spef [require [env_or PART_SPEF build/solve_part/$corner.spef] "partition SPEF"]
set sdc [require [env_or SDC constraints/atria_ics.sdc] "SDC"]
set summary_path [env_or SUMMARY build/checks/flat_timing/${mode}_$corner.txt]
set paths_path [env_or PATHS build/checks/flat_timing/${mode}_${corner}_paths.rpt]
set partitions {u_part0 u_part1 u_part2 u_part3}

# Setup and hold are both judged at each corner
if {$corner ni {slow fast}} {
    error "flat_timing: no corner $corner"
}

# Cells from the platform copy that the flow and sign-off read, SRAMs from the kit
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib "cell Liberty"]
foreach sram {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
} {
    read_liberty [require $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib "SRAM Liberty"]
}

# Both levels, linked flat
read_verilog $top_netlist
read_verilog $part_netlist
link_design -no_black_boxes atria_ics

# Parasitics of both levels
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $part_spef
}

# Constraints of the top in this mode, on the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$clock_tree eq "built"}]
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

file mkdir [file dirname $summary_path]
set summary [open $summary_path w]
puts $summary "session $mode $corner clocks $clock_tree"

# Nets without parasitics. An SRAM output that drives nothing has no net in
# the SPEF, so only a driver with loads counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat_timing: cannot find the unannotated driver $name"
    }
    # A spare cell's open output is listed too, and its net reads as NULL
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [get_full_name $pin]
    }
}
puts $summary "unannotated [llength $unannotated] [lrange $unannotated 0 9]"

set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
sta::redirect_file_begin $paths_path
foreach {check side} {setup max hold min} {
    # Worst slack and total negative slack
    set worst [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    set total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts $summary "slack $check wns $worst tns $total"

    # Paths through a partition's pins
    set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $crossing]} {
        error "flat_timing: no timed $check path crosses a partition boundary"
    }
    foreach path [lrange $crossing 0 4] {
        set slack [format %.3f [get_property $path slack]]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts $summary "crossing $check $slack $from $to"
    }

    puts "Worst $check paths across a partition boundary, $mode at $corner"
    report_checks -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 3
    puts "\nWorst $check endpoints, $mode at $corner"
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end
    puts ""
}
sta::redirect_file_end

puts $summary "done"
close $summary
