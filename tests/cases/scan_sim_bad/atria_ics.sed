# Ring segment flop 50 shifts a constant, so chain 6 breaks there
/^ sg13g2_sdf[a-z0-9_]* \\u_ring\/segment\[50\]\$_DFFE_PN0P_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/

# The core reset synchronizer no longer sees scan_mode, so shifting pulses the core reset
/^ sg13g2_[a-z0-9_]* \\u_core_reset\//,/;/s/(scan_mode)/(1'b0)/
