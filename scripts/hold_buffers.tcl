# ---------------------------------------------------------------------------
# hold_buffers.tcl
# Hold-repair cell area against the standard-cell area
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] own_checks_lib.tcl]
set check::prefix hold_buffers

# Limits of the hold-cell share
set limits {
    fdmt_tile 0.08
    fdmt_top  0.10
}

if {![check::in_openroad]} {
    check::fail "needs openroad (reads an OpenDB database)"
}

# Hold buffers in the logs
proc logged_hold_buffers {folder db_file} {
    set stage_number 8
    if {[regexp {^([0-9])_} [file tail $db_file] -> number]} {
        set stage_number $number
    }

    set total 0
    set read  {}
    foreach {number stage} {5 5_cts 6 6_route 7 7_eco} {
        if {$number > $stage_number} continue
        set log [file join $folder $stage.log]
        if {![file readable $log]} continue
        set handle [open $log]
        set text [read $handle]
        close $handle
        foreach {match count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
            incr total $count
        }
        lappend read $stage
    }
    if {![llength $read]} {
        return {}
    }
    return [list $total $read]
}

set failed [catch {
    # Inputs
    set db_file [check::env HOLD_DB build/fdmt_tile/8_final.odb]

    check::need_file $db_file "database"
    read_db $db_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        check::fail "$db_file holds no block"
    }

    # Level and limit
    set design [$block getName]
    set level  [check::env HOLD_LEVEL $design]
    if {![dict exists $limits $level]} {
        check::fail "level '$level' is neither fdmt_tile nor fdmt_top (set HOLD_LEVEL)"
    }
    if {$level ne $design} {
        check::fail "HOLD_LEVEL is $level but $db_file holds $design"
    }
    set limit [dict get $limits $level]

    # -----------------------------------------------------------------------
    # Cell areas
    # -----------------------------------------------------------------------

    # The resizer names every cell that repair_timing -hold inserts hold<N>,
    # and that name is the only mark a hold-repair cell carries.
    set cell_area     0.0
    set cells         0
    set hold_area     0.0
    set hold_cells    0
    set hold_masters  [dict create]
    set odd_hold      {}
    set unnamed_delay 0
    set left_out      [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr left_out macro
            continue
        }
        if {[check::is_physical_only $master]} {
            dict incr left_out fill
            continue
        }
        set area      [check::master_area $master]
        set cell_area [expr {$cell_area + $area}]
        incr cells

        set name [$inst getName]
        if {[regexp {(^|/)hold[0-9]+$} $name]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters [$master getName]

            # Buffer pin counts
            set inputs  0
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                switch [[$iterm getMTerm] getIoType] {
                    INPUT  { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
            if {$inputs != 1 || $outputs != 1} {
                lappend odd_hold "$name ([$master getName])"
            }
        } elseif {[string match sg13g2_dlygate* [$master getName]]} {
            incr unnamed_delay
        }
    }
    if {$cells == 0 || $cell_area <= 0.0} {
        check::fail "$db_file holds no standard cells"
    }
    set share [expr {$hold_area / $cell_area}]

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    check::say "database  $db_file ($design), bar under [expr {round(100 * $limit)}]% for $level"
    check::say [format "cells     %d standard cells, %.0f um2 (left out: %s)" $cells $cell_area \
        [expr {[dict size $left_out] ? $left_out : "none"}]]
    check::say [format "hold      %d cells named hold<N>, %.0f um2" $hold_cells $hold_area]
    if {[dict size $hold_masters]} {
        check::say "masters   [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]"
    }
    check::say [format "share     %.2f%% of the standard-cell area" [expr {100 * $share}]]
    if {$unnamed_delay} {
        check::say "note      $unnamed_delay delay cells (sg13g2_dlygate*) not named hold<N> are not counted"
    }

    # Faults
    set faults {}
    if {[llength $odd_hold]} {
        lappend faults "[llength $odd_hold] cells named hold<N> are not buffers, e.g. [lrange $odd_hold 0 4]"
    }

    # The count in the logs keeps a change of naming from passing as zero
    # hold cells.
    set logs [check::env HOLD_LOGS [file join [file dirname $db_file] logs]]
    if {$logs ne "none" && [file isdirectory $logs]} {
        set logged [logged_hold_buffers $logs $db_file]
        if {[llength $logged]} {
            lassign $logged total stages
            check::say "logs      $total hold buffers inserted by repair_timing -hold in $stages ($logs)"
            if {$total > 0 && $hold_cells == 0} {
                lappend faults "the logs report $total inserted hold buffers but no cell is named hold<N>: the naming is not recognized"
            } elseif {$hold_cells != $total} {
                check::say "note      the database holds $hold_cells cells named hold<N>, the logs report $total inserted; the share counts every cell named hold<N>"
            }
        }
    }

    if {$share >= $limit} {
        lappend faults [format "hold cells take %.2f%% of the cell area, not under %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    }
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
