# ---------------------------------------------------------------------------
# platform.tcl
# IHP SG13G2 views read by every stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit folders
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set cell_lib(slow)    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast)    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set rc_script $platform_dir/setRC.tcl

# The kit's clock gates and the dfrbp_2 stay out of mapping and repair, as in
# the platform's own list. RTL instantiates sg13g2_slgcp_1 directly.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell  {sg13g2_tielo L_LO}
set buffer_cell   {sg13g2_buf_1 A X}
set fill_cells    {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell    sg13g2_antennanp

set site_name CoreSite

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# A block's setup.tcl may give its own views in macro_view(NAME,KIND), KIND
# being lef, gds, slow, typical or fast. Kit SRAMs need no entry.
proc macro_file {name kind} {
    global macro_view sram_dir
    if {[info exists macro_view($name,$kind)]} {
        return $macro_view($name,$kind)
    }
    if {![string match RM_IHPSG13_* $name]} {
        error "macro $name has no $kind view"
    }
    switch $kind {
        lef     { return $sram_dir/lef/$name.lef }
        gds     { return $sram_dir/gds/$name.gds }
        slow    { return $sram_dir/lib/${name}_slow_1p08V_125C.lib }
        typical { return $sram_dir/lib/${name}_typ_1p20V_25C.lib }
        fast    { return $sram_dir/lib/${name}_fast_1p32V_m55C.lib }
    }
    error "unknown view kind $kind"
}
