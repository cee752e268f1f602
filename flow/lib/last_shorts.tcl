# ---------------------------------------------------------------------------
# last_shorts.tcl
# Repair of the detailed router's last violations on a routed database
# ---------------------------------------------------------------------------

# The detailed router can leave a violation that no further round moves.
# In the tile built with diodes at its pins, the ECO's routing ended every
# round from the 13th to the 64th with two Metal2 shorts at input A of one
# NAND3, which sits beside a clock buffer that the ECO had sized up: the
# clock net reaches the buffer over the gate's pin, and the pin can be
# reached only through that track.
#
# Each round reads the router's report, takes every standard cell with a
# pin on a net of a violation within a micron of its box, and mirrors it
# about its vertical axis in place (R0 to MY, MX to R180 and back), which
# the core site's Y symmetry allows. The cell keeps its site, so nothing
# else moves, and its pins change sides. The wires of every net that
# reaches such a cell and of every net named in a violation are removed,
# and the global and detailed routers route them again.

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

proc mirrored_orient {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# One round: mirror the cells at the violations and route their nets again.
# Returns the number of cells mirrored.
proc mirror_cells_at_violations {violations route_args} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set reach [expr {round(1.0 * $dbu)}]
    set cells [dict create]
    set nets  [dict create]
    foreach violation $violations {
        lassign $violation names layer x0 y0 x1 y1
        set xmin [expr {round($x0 * $dbu) - $reach}]
        set ymin [expr {round($y0 * $dbu) - $reach}]
        set xmax [expr {round($x1 * $dbu) + $reach}]
        set ymax [expr {round($y1 * $dbu) + $reach}]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                # The report gives names as the router prints them.
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst getPlacementStatus] ni {PLACED}} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $xmin || [$pin xMin] > $xmax} continue
                if {[$pin yMax] < $ymin || [$pin yMin] > $ymax} continue
                dict set cells [$inst getName] $inst
            }
        }
    }
    if {[dict size $cells] == 0} {
        return 0
    }
    global_route -start_incremental
    dict for {name inst} $cells {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set orient [$inst getOrient]
        $inst setOrient [mirrored_orient $orient]
        $inst setLocation $x $y
        set moved [$inst getBBox]
        if {[$moved xMin] != $x || [$moved yMin] != $y} {
            utl::error FLW 112 "$name did not keep its place when mirrored"
        }
        utl::info FLW 113 "$name ([[$inst getMaster] getName]) mirrored in place, $orient to [$inst getOrient]"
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
    utl::info FLW 114 "[dict size $nets] nets of the mirrored cells are routed again"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
    return [dict size $cells]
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
        if {[mirror_cells_at_violations $violations $route_args] == 0} {
            utl::warn FLW 116 "no standard cell pin lies at the [llength $violations] violations left"
            return [llength $violations]
        }
    }
    set left [llength [read_route_violations $report]]
    if {$left > 0} {
        utl::warn FLW 117 "$left routing violations left after $rounds rounds"
    }
    return $left
}
