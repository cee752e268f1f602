# ---------------------------------------------------------------------------
# outline.tcl
# Tile outline and utilization of a placed database
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] own_checks_lib.tcl]
set check::prefix outline

# Targets
set design_target      fdmt_tile
set aspect_target      2.5
set aspect_band        0.1
set utilization_target 0.58
set utilization_band   0.02

if {![check::in_openroad]} {
    check::fail "needs openroad (reads an OpenDB database)"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set failed [catch {
    # Inputs
    set db_file [check::env OUTLINE_DB build/fdmt_tile/4_place.odb]

    check::need_file $db_file "database"
    read_db $db_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        check::fail "$db_file holds no block"
    }

    set faults {}
    set design [$block getName]
    if {$design ne $design_target} {
        lappend faults "the database holds $design, not $design_target, whose outline this target is"
    }

    # -----------------------------------------------------------------------
    # Outline
    # -----------------------------------------------------------------------

    set die         [$block getDieArea]
    set core        [$block getCoreArea]
    set die_width   [microns [$die dx]]
    set die_height  [microns [$die dy]]
    set core_width  [microns [$core dx]]
    set core_height [microns [$core dy]]
    if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
        check::fail "die ${die_width} x ${die_height} um or core ${core_width} x ${core_height} um is empty"
    }

    set aspect [expr {$die_width / $die_height}]
    if {$die_width < $die_height} {
        lappend faults [format "the long side is west-east (%.2f x %.2f um), not south" $die_width $die_height]
    }
    if {abs($aspect - $aspect_target) > $aspect_band + 1e-9} {
        lappend faults [format "aspect %.3f is outside %.1f +- %.1f" $aspect $aspect_target $aspect_band]
    }

    # -----------------------------------------------------------------------
    # Utilization
    # -----------------------------------------------------------------------

    # Standard-cell area
    set cell_area 0.0
    set cells     0
    set left_out  [dict create]
    set unplaced  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr left_out macro
            continue
        }
        if {[check::is_physical_only $master]} {
            dict incr left_out fill/tap/decap
            continue
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced [$inst getName]
        }
        set cell_area [expr {$cell_area + [check::master_area $master]}]
        incr cells
    }
    if {$cells == 0} {
        check::fail "$db_file holds no standard cells"
    }
    if {[llength $unplaced]} {
        lappend faults "[llength $unplaced] standard cells are not placed, e.g. [lrange $unplaced 0 4]: not a placed database"
    }

    set core_area   [expr {$core_width * $core_height}]
    set utilization [expr {$cell_area / $core_area}]
    if {abs($utilization - $utilization_target) > $utilization_band + 1e-9} {
        lappend faults [format "utilization %.2f%% is outside %.0f%% +- %.0f" \
            [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]
    }

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    check::say "database   $db_file ($design)"
    check::say [format "die        %.2f x %.2f um (width x height), aspect %.3f:1, target %.1f +- %.1f" \
        $die_width $die_height $aspect $aspect_target $aspect_band]
    check::say [format "core       %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
    check::say [format "cells      %d standard cells, %.0f um2 (left out: %s)" $cells $cell_area \
        [expr {[dict size $left_out] ? $left_out : "none"}]]
    check::say [format "utilization %.2f%%, target %.0f%% +- %.0f" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]

    if {[llength $faults]} {
        foreach fault $faults {
            check::say "fault: $fault"
        }
        check::fail "[llength $faults] fault(s) in $db_file"
    }
    check::pass
} message]

if {$failed} {
    check::fail "tool error: $message"
}
