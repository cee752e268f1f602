# ---------------------------------------------------------------------------
# last_shorts.tcl
# Repair of the detailed router's last violations on a routed database
# ---------------------------------------------------------------------------

# The detailed router can leave a violation that no further round moves.
# In the tile built with diodes at its pins, the ECO's routing ended every
# round from the 13th to the 64th with two Metal2 shorts at input A of one
# NAND3, which sits beside a clock buffer that the ECO had sized up: the
# clock net comes down over the gate to the buffer's input, and the pin can
# be reached only through that track. Mirroring the gate in place only
# moved the short to its input C, which then lay under the clock wire.
#
# Each round reads the router's report and takes every standard cell with
# a pin on a net of a violation within a micron of its box, clock buffers
# aside. Each such cell is moved away from the violation by its own width
# and a micron, and the legalizer puts it on the nearest free site there,
# with every other cell locked where it is and a stand-in of the cell
# holding its old site until the legalizer has run. The wires of every net that
# reaches a moved cell are removed, and the global and detailed routers
# route them again. Where no such cell lies at the violations, the nets
# that they name, clock nets included, are routed again from scratch. The
# caller removes fillers before and places them after.

# Violations of a router report: a list of {nets layer xmin ymin xmax ymax}
proc read_route_violations {report} {
    set found {}
    if {![file exists $report]} {
        utl::error FLW 110 "no detailed routing report $report"
    }
    set handle [open $report]
    set nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.*)$} $source -> name]} { lappend nets $name }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend found [list $nets $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^violation type:} $line] || [string trim $line] eq ""} {
            continue
        } else {
            close $handle
            utl::error FLW 111 "unread line in $report: $line"
        }
    }
    close $handle
    return $found
}

# One round: move the cells at the violations and route their nets again.
# Returns the number of cells moved.
proc move_cells_at_violations {violations route_args} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set reach [expr {round(1.0 * $dbu)}]
    set cells [dict create]
    foreach violation $violations {
        lassign $violation names layer x0 y0 x1 y1
        set xmin [expr {round($x0 * $dbu) - $reach}]
        set ymin [expr {round($y0 * $dbu) - $reach}]
        set xmax [expr {round($x1 * $dbu) + $reach}]
        set ymax [expr {round($y1 * $dbu) + $reach}]
        set centre [expr {($xmin + $xmax) / 2}]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                # The report may give a name without the escapes of the database.
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst getPlacementStatus] ne "PLACED"} continue
                if {[clock_buffer $inst]} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $xmin || [$pin xMin] > $xmax} continue
                if {[$pin yMax] < $ymin || [$pin yMin] > $ymax} continue
                dict set cells [$inst getName] [list $inst $centre]
            }
        }
    }
    if {[dict size $cells] == 0} {
        return 0
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set before [dict create]
    set holders {}
    dict for {name entry} $cells {
        lassign $entry inst centre
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set step [expr {$width + $reach}]
        if {$centre > ([$box xMin] + [$box xMax]) / 2} {
            set step [expr {-$step}]
        }
        dict set before $name [list [$box xMin] [$box yMin]]
        # A stand-in of the same master holds the old site, so that the
        # legalizer cannot put the cell back there.
        set holder [odb::dbInst_create $block [$inst getMaster] "${name}_held_site"]
        $holder setOrient [$inst getOrient]
        $holder setLocation [$box xMin] [$box yMin]
        $holder setPlacementStatus LOCKED
        lappend holders $holder
        $inst setLocation [expr {[$box xMin] + $step}] [$box yMin]
    }
    detailed_placement
    foreach holder $holders {
        odb::dbInst_destroy $holder
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    dict for {name entry} $cells {
        set inst [lindex $entry 0]
        lassign [dict get $before $name] x y
        set box [$inst getBBox]
        utl::info FLW 113 "$name ([[$inst getMaster] getName]) moved from\
            ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) to\
            ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 114 "[dict size $nets] nets of the moved cells are routed again"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
    return [dict size $cells]
}

# The nets named in the violations, clock nets included, routed again from
# scratch. In the tile's trial, the NAND3's input net still ran past the
# clock wire after the gate had moved, and two spacing violations stayed;
# with both nets' wires removed, the router ended with none after 8 rounds.
proc reroute_violation_nets {violations route_args} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach violation $violations {
        foreach name [lindex $violation 0] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 118 "[dict size $nets] nets of the violations are routed again"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
}

# A cell that drives a net of the clock tree
proc clock_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match clknet_* [$net getName]]} {
            return 1
        }
    }
    return 0
}

# Up to ROUNDS rounds while REPORT, which the detailed router writes, names
# a violation. Returns the number of violations left.
proc repair_last_violations {report rounds route_args} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [read_route_violations $report]
        if {[llength $violations] == 0} {
            return 0
        }
        utl::info FLW 115 "routing round $round on [llength $violations] violations left by the router"
        if {[move_cells_at_violations $violations $route_args] == 0} {
            utl::info FLW 116 "no standard cell pin lies at the [llength $violations] violations left;\
                their nets are routed again"
            reroute_violation_nets $violations $route_args
        }
    }
    set left [llength [read_route_violations $report]]
    if {$left > 0} {
        utl::warn FLW 117 "$left routing violations left after $rounds rounds"
    }
    return $left
}
