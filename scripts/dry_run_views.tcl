# Netlist and estimated parasitics of one level's database, for dry runs of the checks
read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/common.tcl

set out $::env(VIEWS_OUT)
file mkdir [file dirname $out]
write_verilog $out.v
estimate_parasitics -placement -spef_file $out.spef
