# Wire estimates for each loaded corner
# The platform's figures are nominal. Sign-off extracts with capacitance 12%
# higher at slow and 12% lower at fast, so the estimates move the same way,
# or hold at the fast corner reads better in the flow than it will be.
#
# The platform's clock wire resistance (2.49 ohm/um) is a correlation on
# small designs. Extraction of the routed top read 0.78 ohm/um on clock nets
# over 500 um, mostly Metal3 and Metal2, where the kit's sheet resistance
# gives 0.52. At 2.49 the tree's long nets into the partitions' clock pins
# (0.35 pF each) read 0.3 ns slower than extracted, so the tree and the
# balance step aimed the partitions early. Short nets lose little at the
# lower figure, since their vias add about 250 ohm into a few fF.

array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set clock_wire_resistance 7.8e-4
set file [open $platform/setRC.tcl]
set rc_lines [split [read $file] \n]
close $file
foreach corner $corner_names {
    foreach line $rc_lines {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
            continue
        }
        set words [string trim $line]
        if {[lsearch -exact $words -clock] >= 0} {
            lset words [expr {[lsearch -exact $words -resistance] + 1}] $clock_wire_resistance
        }
        set index [lsearch -exact $words -capacitance]
        if {$index >= 0} {
            incr index
            lset words $index [expr {[lindex $words $index] * $capacitance_scale($corner)}]
        }
        {*}$words -corner $corner
    }
}

# Global-route estimates per layer, fitted to the sign-off extraction of
# release 1.2's routed partition and top (run record "Wire estimates
# calibrated"). Every routing layer reads 0.44 ohm/um and every via 20 ohm,
# where the platform has 1.5 to 2.5 ohm/um on Metal2 and Metal3 and 2 ohm a
# via, so long clock nets read late at global route. The fitted capacitances
# are nominal here and scale with the corner as above.
set layer_resistance 4.4e-4
set via_resistance 2.0e-2
array set layer_capacitance {Metal2 1.43e-4 Metal3 1.79e-4 Metal4 1.63e-4 Metal5 1.79e-4}
foreach corner $corner_names {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_layer_rc -layer $layer -resistance $layer_resistance \
            -capacitance [expr {$layer_capacitance($layer) * $capacitance_scale($corner)}] -corner $corner
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance $via_resistance -corner $corner
    }
}
