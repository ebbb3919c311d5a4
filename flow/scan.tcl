# Mux-D scan: every flop becomes its scan twin, enabled by scan_en
read_db $::env(OUT)/floorplan.odb
source $::env(FLOW_DIR)/common.tcl

# scan_replace crashes on IHP once the power grid exists, so it runs here
scan_replace

set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: no scan_en port with a net"
}
set enable [$enable_port getNet]

# Scan enables
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
        [$inst findITerm SCE] connect $enable
        incr flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flops have no scan twin"
}
puts "scan: $flops scan flops, enables on scan_en"

write_db $::env(OUT)/scan.odb
