# Ring segment flop 50 and the tag SRAM lose their clocks
/^ sg13g2_sdf[a-z0-9_]* \\u_ring\/segment\[50\]\$_DFFE_PN0P_ /,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
/^ RM_IHPSG13_[A-Za-z0-9_]* \\u_lookup\/u_tags\/u_macro /,/;/s/\.A_CLK([^)]*)/.A_CLK(1'b0)/
