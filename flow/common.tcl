# Kit views, corners and wire estimates for every OpenROAD stage

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count $::env(THREADS)

# Cells come from the platform copy that sign-off reads, every SRAM from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Physical views
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_views/lef/$sram.lef
    }
    foreach lef [split [env_or PART_LEF ""]] {
        read_lef $lef
    }
}

# Corners: both, or the one that CORNER names for a session that writes views
set corner_names [env_or CORNER {slow fast}]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corner_names
foreach corner $corner_names {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner($corner).lib
    }
    set view [env_or PART_LIB_[string toupper $corner] ""]
    if {$view ne ""} {
        read_liberty -corner $corner $view
    }
}

# Wire estimates, once a design is loaded
if {[ord::get_db_block] ne "NULL"} {
    source $platform/setRC.tcl
}
