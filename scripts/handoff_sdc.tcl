# Stand-alone constraints of one level in one mode, written from its routed database
read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/common.tcl

# Parasitics of every corner, so that the reference pin of each port budget
# is the register nearest the mean arrival at all corners at once
foreach corner $corner_names {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Committed constraints, port delays from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Written out with a title line
set sdc $::env(SDC_OUT)
file mkdir [file dirname $sdc]
write_sdc -no_timestamp -digits 6 $sdc.tmp
set file [open $sdc.tmp]
set text [read $file]
close $file
file delete $sdc.tmp
set file [open $sdc w]
puts $file "# $::env(LEVEL) constraints in mode $::env(SIGNOFF_MODE), written by write_sdc from the routed database"
puts -nonewline $file $text
close $file
puts "handoff sdc $::env(LEVEL) $::env(SIGNOFF_MODE): [llength [all_clocks]] clocks, written to $sdc"
