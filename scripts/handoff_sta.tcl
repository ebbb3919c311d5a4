# One level of the hand-off folder in plain OpenSTA, one mode and corner a session

set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
} else {
    set sdc $handoff/${level}_$mode.sdc
}
puts "session $level $mode $corner [file tail $sdc]"

# Kit Liberty: cells from the platform, SRAMs from the PDK
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
if {$level eq "solve_part"} {
    set srams {RM_IHPSG13_1P_512x64_c2_bm_bist}
} else {
    set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    read_liberty $handoff/solve_part_$corner.lib
}
foreach sram $srams {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}

read_verilog $handoff/$level.v
link_design $level
read_sdc $sdc
puts "loaded clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Parasitics of this corner. An SRAM output that drives nothing has no net
# in the SPEF, so only a driver with loads counts as unannotated.
read_spef $handoff/${level}_$corner.spef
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
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set pin [get_ports $name]
        set net [get_nets -quiet $name]
    } else {
        error "handoff sta: cannot find the unannotated driver $name"
    }
    # A spare cell's open output is listed too, and its net reads as NULL
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [get_full_name $pin]
    }
}
puts "unannotated [llength $unannotated] [lrange $unannotated 0 9]"

puts [format "slack setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
if {[info exists ::env(PATHS)]} {
    report_checks -path_delay max -digits 4 > $::env(PATHS)
    report_checks -path_delay min -digits 4 >> $::env(PATHS)
}
puts "done"
