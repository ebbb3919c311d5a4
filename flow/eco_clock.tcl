# ECO on the routed top: clock trim of the partitions' clock pins
#
# The tree builder and the balance step work on the placement estimate. On
# the first routed top at the frozen outline, extraction put the partitions'
# clock pins 0.4 to 0.75 ns earlier than the estimate, and unevenly: u_part1
# at 1.40 ns and u_part2 at 1.84 ns at the slow corner, so that the flat
# clock skew read 1.105 ns with the top's own sinks at 3.48 to 4.04 ns. Each
# partition pin gets a chain of buffers beside it that brings its arrival to
# the one that centres the partition's flops (the pin plus the view's clock
# tree paths, with the balance step's slew allowance) on the top's sinks.
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/clock_repair.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set eco_dir $::env(ECO_DIR)
foreach corner $corner_names {
    read_spef -corner $corner $eco_dir/$corner.spef
}

# A buffer stage into the same buffer, at slow: the tree's own delay
# buffers read 0.102 to 0.105 ns each in the first full pass's paths
set stage_cell sg13g2_buf_16
set stage_delay 0.103

# Arrivals at the slow corner on the extracted parasitics
lassign [part_clock_paths $::env(PART_LIB_SLOW)] inside_min inside_max
set inside_min [expr {$inside_min + $clock_balance_slew_allowance}]
set inside_max [expr {$inside_max + $clock_balance_slew_allowance}]
set top {}
set pins {}
foreach sink [balance_sinks clk $inside_min $inside_max] {
    lassign $sink iterm kind early late
    if {$kind eq "part"} {
        lappend pins [list $iterm [expr {$early - $inside_min}]]
    } else {
        lappend top $early
    }
}
if {[llength $pins] != 4 || ![llength $top]} {
    error "eco clock: [llength $pins] partition clock pins and [llength $top] top sinks"
}
set top_min [tcl::mathfunc::min {*}$top]
set top_max [tcl::mathfunc::max {*}$top]
set aim [expr {($top_min + $top_max) / 2 - ($inside_min + $inside_max) / 2}]
puts [format "eco clock: top sinks %.3f to %.3f ns, partitions inside %.3f to %.3f ns, pins aimed at %.3f ns" \
    $top_min $top_max $inside_min $inside_max $aim]

source $::env(FLOW_DIR)/eco_route.tcl
eco_begin

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $stage_cell]
set index 0
foreach entry $pins {
    lassign $entry iterm arrival
    set stages [expr {max(0, round(($aim - $arrival) / $stage_delay))}]
    set part [[$iterm getInst] getName]
    puts [format "eco clock: %s/clk at %.3f ns, %d stages" $part $arrival $stages]
    set load $iterm
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clock_trim_[incr index]
        buffer_loads [$load getNet] [list $load] $master $name
        set load [[$block findInst $name] findITerm A]
    }
}

eco_finish eco_clock $::env(ECO_OUT)

source $::env(FLOW_DIR)/spare_check.tcl
check_spares eco_clock
