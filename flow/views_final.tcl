# Timing and abstract views of the routed partition for the top, one corner a session
read_db $::env(OUT)/final.odb
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set views $::env(OUT)/final
file mkdir $views

# Parasitics from the kit's extraction rules, with capacitance moved to the
# corner by the spread of the kit's other rule sets
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef $views/$::env(LEVEL)_$corner.spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
set text [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale($corner) PF"] $text]
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

# The SDC without drivers, since write_timing_model counts the clock port's
# driving cell into every arc. Scan enable is left free, so that the view
# holds the shift arcs as well as the functional ones.
set ::env(VIEWS_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}

# Insertion from the clock pin, for the top's tree
source $::env(FLOW_DIR)/clock_report.tcl
