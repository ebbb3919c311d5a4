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
set eco_setup_margin 0.2

read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/sram_inputs.tcl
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

# SRAM outputs
# An SRAM data output may drive 64 fF. repair_design buffers a long output
# net at a distance, which leaves the wire from the pin: on the top's first
# build from an empty folder two outputs still read 70 and 73 fF at sign-off,
# each with one buffer 264 um away. Every SRAM output over 40 fF on the
# extraction gets a buffer beside its pin instead.
set sram_output_limit 4.0e-14
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set load_capacitance [sta::Net_capacitance $net [sta::cmd_scene] max]
    if {$load_capacitance <= $sram_output_limit} {
        continue
    }
    set driver [sta::sta_to_db_pin $pin]
    set db_net [$driver getNet]
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {$iterm ne $driver} {
            lappend loads $iterm
        }
    }
    set name sram_output_buffer_[incr index]
    set inst [odb::dbInst_create $block $buffer $name]
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        set x [[$driver getBBox] xCenter]
        set y [[$driver getBBox] yCenter]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    foreach bterm [$db_net getBTerms] {
        $bterm disconnect
        $bterm connect $output
    }
    [$inst findITerm A] connect $db_net
    [$inst findITerm X] connect $output
    puts [format "eco: %s drove %.1f fF, now a buffer beside it" [get_full_name $pin] [expr {$load_capacitance * 1e15}]]
}
puts "eco: $index SRAM outputs buffered at their pins"

# SRAM inputs
# An SRAM input may see 0.595 ns of slew at slow, a cell input 2.5 ns. On a
# long net repair_design puts its buffer beside the driver and judges the new
# net without parasitics: at the top it left a tag SRAM data pin 400 um from
# an sg13g2_buf_1 at 0.996 ns. Every SRAM input over 0.42 ns on the
# extraction gets a buffer beside its pin instead, so the long wire ends on
# the buffer's input.
set sram_input_slew 0.42
set input_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set inputs 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $sram_input_slew} {
        continue
    }
    set load [sta::sta_to_db_pin $pin]
    set db_net [$load getNet]
    set macro [[$load getInst] getBBox]
    set box [$load getBBox]
    set name sram_input_buffer_[incr inputs]
    set inst [odb::dbInst_create $block $input_buffer $name]
    if {[$box yCenter] - [$macro yMin] < [$macro yMax] - [$box yCenter]} {
        $inst setLocation [$box xCenter] [expr {[$macro yMin] - [$input_buffer getHeight]}]
    } else {
        $inst setLocation [$box xCenter] [$macro yMax]
    }
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $output
    [$inst findITerm A] connect $db_net
    [$inst findITerm X] connect $output
    puts [format "eco: %s had %.3f ns of slew, now a buffer beside it" [get_full_name $pin] $slew]
}
puts "eco: $inputs SRAM inputs buffered at their pins"

# Antenna diodes count as fanout to repair_design. On the partition it split
# a net of 11 diodes and 6 gates with buffers 650 um from the driver, on nets
# that this session cannot time, and setup fell from +0.72 to +0.07 ns at
# sign-off, which leaves diodes out of fanout. The diodes are taken off
# their nets for the repair and put back after it.
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        set pin [$inst findITerm A]
        set net [$pin getNet]
        if {$net ne "NULL"} {
            lappend diodes $pin $net
            $pin disconnect
        }
    }
}

# Sign-off's extraction reads within 1% of this one on nets that the ECO
# leaves alone, but the nets that it makes or reroutes have no parasitics
# here, so slew and capacitance are repaired to 80% of their limits
repair_design -slew_margin 20 -cap_margin 20
foreach {pin net} $diodes {
    $pin connect $net
}
puts "eco: [expr {[llength $diodes] / 2}] antenna diodes left out of the electrical repair"

# Setup by sizing only, since new buffers would move routed neighbours. The
# top's first build from an empty folder signed off at +0.075 ns, on a path
# through weak gates on long nets (a sg13g2_nand3_1 into 110 fF).
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
place_delay_cells_at_srams

eco_finish eco $eco_dir

# Last repair on the ECO's own wires
# The buffers and resized cells above were timed on nets with no wires yet.
# The routed result is extracted again, and setup and hold are repaired once
# more by sizing and hold buffers on real parasitics.
eco_extract_again $eco_dir
puts "eco: extracted again"
report_worst_slack -max
report_worst_slack -min
eco_begin
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
place_delay_cells_at_srams
eco_finish eco_last $eco_dir
source $::env(FLOW_DIR)/spare_check.tcl
check_spares eco
