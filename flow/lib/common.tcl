# ---------------------------------------------------------------------------
# common.tcl
# Views, constraints, stage files and checks of the flow
# ---------------------------------------------------------------------------

source flow/lib/platform.tcl

set block_dir $::env(BLOCK_DIR)
set build     $::env(BUILD_DIR)
source $block_dir/setup.tcl

set_thread_count $::env(NUM_THREADS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

proc read_layouts {} {
    global tech_lef cell_lef macro_names
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_names {
        read_lef [macro_file $macro lef]
    }
}

# Repair sees both corners, so that hold is fixed at fast while setup is
# fixed at slow.
proc read_libraries {} {
    global cell_lib macro_names
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach macro $macro_names {
            read_liberty -corner $corner [macro_file $macro $corner]
        }
    }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# OpenSTA only warns when a name in the SDC matches nothing, and the
# constraint is then silently lost. Every such warning stops the stage.
proc read_constraints {} {
    global design_sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $design_sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $design_sdc failed: $message"
    }
    set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*(not found|no valid objects|matched).*$} $log]
    if {[llength $unmatched]} {
        utl::error FLW 2 "$design_sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

# ---------------------------------------------------------------------------
# Stage files
# ---------------------------------------------------------------------------

proc open_stage {stage} {
    global build rc_script clock_wire_layer
    read_libraries
    read_db $build/$stage.odb
    read_constraints
    source $rc_script
    if {$clock_wire_layer ne ""} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

# The database is renamed into place last, so that an interrupted stage
# leaves no file that make would take as done.
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.tmp
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# check_setup only prints its findings, so they are captured and counted.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set findings [regexp -all -inline -line {^Warning: .*$} $log]
    if {[llength $findings]} {
        utl::error FLW 3 "timing setup is incomplete:\n[join $findings \n]"
    }
    utl::info FLW 4 "check_setup is clean"
}

# Before detailed placement only the grid itself is checked, since cells
# off their rows touch no rail.
proc check_supplies {{placed 1}} {
    set block [ord::get_db_block]
    set missing {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing]} {
        utl::error FLW 5 "[llength $missing] supply pins are not on a supply net of their kind, for example [lrange $missing 0 9]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {$placed} {
                check_power_grid -net [$net getName]
            } else {
                check_power_grid -net [$net getName] -floorplanning
            }
        }
    }
    utl::info FLW 6 "every supply pin is connected"
}

# A macro must be placed and fixed, lie inside the core on the manufacturing
# grid in an orientation its LEF allows, and keep its halo clear of others.
# Masters listed in macro_abutting may touch each other.
proc check_macros {} {
    global macro_halo_um macro_abutting
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set halo [ord::microns_to_dbu $macro_halo_um]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set master [$inst getMaster]
        set symmetric_x [$master getSymmetryX]
        set symmetric_y [$master getSymmetryY]
        set turned [$master getSymmetryR90]
        switch [$inst getOrient] {
            R0      { set legal 1 }
            MX      { set legal $symmetric_x }
            MY      { set legal $symmetric_y }
            R180    { set legal [expr {$symmetric_x && $symmetric_y}] }
            R90     { set legal $turned }
            R270    { set legal [expr {$turned && $symmetric_x && $symmetric_y}] }
            MXR90   { set legal [expr {$turned && $symmetric_x}] }
            MYR90   { set legal [expr {$turned && $symmetric_y}] }
            default { set legal 0 }
        }
        if {!$legal} {
            lappend faults "$name has orientation [$inst getOrient], which its LEF does not allow"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set b [$second getBBox]
            set gap $halo
            if {[[$first getMaster] getName] in $macro_abutting && [[$second getMaster] getName] in $macro_abutting} {
                set gap 0
            }
            if {[$a xMin] - $gap < [$b xMax] && [$b xMin] - $gap < [$a xMax] &&
                [$a yMin] - $gap < [$b yMax] && [$b yMin] - $gap < [$a yMax]} {
                lappend faults "[$first getName] and [$second getName] overlap or are closer than [ord::dbu_to_microns $gap] um"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 7 "illegal macro placement:\n[join $faults \n]"
    }
    utl::info FLW 8 "[llength $macros] macros placed legally"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast corner, with the five worst
# paths of each.
proc report_stage {stage} {
    global build
    set file $build/reports/$stage.rpt
    set handle [open $file w]
    puts $handle [format "%-28s %10.3f" "setup wns slow (ns)" [worst_slack -corner slow -max]]
    puts $handle [format "%-28s %10.3f" "setup tns slow (ns)" [total_negative_slack -corner slow -max]]
    puts $handle [format "%-28s %10.3f" "hold wns fast (ns)" [worst_slack -corner fast -min]]
    puts $handle [format "%-28s %10.3f" "hold tns fast (ns)" [total_negative_slack -corner fast -min]]
    puts $handle [format "%-28s %10.0f" "cell area (um2)" [standard_cell_area]]
    puts $handle [format "%-28s %10.1f" "utilization (%)" [expr {100 * [utilization]}]]
    close $handle
    report_checks -corner slow -path_delay max -group_path_count 5 -format summary >> $file
    report_checks -corner fast -path_delay min -group_path_count 5 -format summary >> $file
    report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $file
    report_checks -corner fast -path_delay min -digits 3 >> $file
}

# ---------------------------------------------------------------------------
# Floorplan helpers
# ---------------------------------------------------------------------------

# The platform's tracks miss the cells' pin grid (0.48 um across, 0.42 um
# up), which slows detailed routing, so Metal1 to Metal5 follow the cells.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Standard cell area in um2, macros and fill left out.
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# Standard cells and macros over the core area.
proc utilization {} {
    set block [ord::get_db_block]
    set used [standard_cell_area]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set used [expr {$used + [master_area [$inst getMaster]]}]
        }
    }
    set core [$block getCoreArea]
    return [expr {$used / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
