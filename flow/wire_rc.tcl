# Wire estimates for each loaded corner
# The platform's figures are nominal. Sign-off extracts with capacitance 12%
# higher at slow and 12% lower at fast, so the estimates move the same way,
# or hold at the fast corner reads better in the flow than it will be.

array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set file [open $platform/setRC.tcl]
set rc_lines [split [read $file] \n]
close $file
foreach corner $corner_names {
    foreach line $rc_lines {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
            continue
        }
        set words [string trim $line]
        set index [lsearch -exact $words -capacitance]
        if {$index >= 0} {
            incr index
            lset words $index [expr {[lindex $words $index] * $capacitance_scale($corner)}]
        }
        {*}$words -corner $corner
    }
}
