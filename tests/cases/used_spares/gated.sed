# Spare flop 35 of the engine's island takes its clock from the gate of the first pivot column
/^ sg13g2_dfrbp_1 spare_engine_35 /,/;/s/\.CLK([^)]*)/.CLK(\\u_engine\/pivot_columns[0].column_clock )/
