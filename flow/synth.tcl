# Synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set top $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? [string trim $::env(BLACKBOXES)] : ""}]

# Cells that mapping must not pick. Scan flops come in at the scan stage, and the
# clock gates only where the RTL instantiates them.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*} {
    lappend dont_use -dont_use $cell
}

# Kit cells and SRAMs as black boxes
read_liberty -lib $cells
foreach lib [glob $sram_views/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top --threads $::env(THREADS)]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# A black box instance carries the module's parameters, which the netlist
# reader of OpenROAD cannot take, and the hardened block has none to set
foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline -- {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# Coarse synthesis, one module per unit
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cells {*}$dont_use
opt

# Logic mapped for delay
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $cells {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_area.txt stat -liberty $cells -top $top
write_json $out/synth.json
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
