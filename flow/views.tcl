# Abstract and timing views of the placed partition for the top
read_db $::env(OUT)/place.odb
source $::env(FLOW_DIR)/common.tcl
set ::env(VIEWS_WITHOUT_DRIVERS) 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# One corner a session, since with several loaded the fast view gets the
# slow clock-to-output
set corner $::env(CORNER)
set view $::env(OUT)/$::env(LEVEL)_$corner.lib
write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner $view

# The partition has no clock tree yet, so the model's clock insertion is the
# delay of unbuffered clock nets (3.6 ns at slow in the first trial). We drop
# those arcs, so that the top times both levels with ideal clocks as the
# partition's own run does. Views of the routed partition keep them.
set file [open $view]
set text [read $file]
close $file
set arc {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (min|max)_clock_tree_path;\n( *cell_(rise|fall)\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n){2} *\}}
set dropped [regsub -all $arc $text "" text]
if {$dropped != 2 * [llength [all_clocks]]} {
    error "views: expected two clock tree arcs a clock in $view, found $dropped"
}
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
}
