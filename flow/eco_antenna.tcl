# Antenna nets that the repair rounds left, routed again
# repair_antennas places its diode at the nearest free site, which at the
# top's crowded west edge lay 70 um from the gate, joined through Metal4 to
# a net whose 280 um of Metal2 reach the driver only through Metal3. Such a
# diode protects nothing, and every round added another. Each net still in
# violation loses those far diodes and its wires, and is routed again.
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
file mkdir $::env(OUT)/reports
set block [ord::get_db_block]
set report $::env(OUT)/reports/eco_antenna_before.rpt
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets in violation
check_antennas -report_file $report
set file [open $report]
set nets {}
set net ""
while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        set net $name
    } elseif {[string match "*(VIOLATED)*" $line] && $net ne "" && $net ni $nets} {
        lappend nets $net
    }
}
close $file
puts "eco antenna: [llength $nets] nets in violation: $nets"

if {[llength $nets]} {
    remove_fillers
    global_route -start_incremental
    set far [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco antenna: no net $name in the database"
        }
        set gates {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend gates [[$iterm getInst] getBBox]
            }
        }
        foreach diode $diodes {
            set box [[$diode getInst] getBBox]
            set near 0
            foreach gate $gates {
                if {abs([$box xMin] - [$gate xMin]) + abs([$box yMin] - [$gate yMin]) <= $far} {
                    set near 1
                }
            }
            if {!$near} {
                set inst [$diode getInst]
                $diode disconnect
                odb::dbInst_destroy $inst
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $::env(OUT)/reports/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    if {[check_antennas]} {
        repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
        detailed_route {*}$route_args
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}
check_antennas -report_file $::env(OUT)/reports/eco_antenna_after.rpt
source $::env(FLOW_DIR)/spare_check.tcl
check_spares eco_antenna

file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v
