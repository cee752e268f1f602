# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ---------------------------------------------------------------------------

source flow/lib/platform.tcl
set block_dir $::env(BLOCK_DIR)
set build     $::env(BUILD_DIR)
source $block_dir/setup.tcl

# The placed database, or another one given in FLOORPLAN_DB
set db_file $build/4_place.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set db_file $::env(FLOORPLAN_DB)
}
if {![file readable $db_file]} {
    puts "check_floorplan: FAIL $db_file does not exist or cannot be read"
    exit 1
}
read_db $db_file

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set faults  {}
set checked {}

proc fault {text} {
    lappend ::faults $text
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Utilization and outline
# ---------------------------------------------------------------------------

# Utilization may lie 3 points either side of the target, and the outline
# within 0.15 of the aspect ratio.
set utilization_band 0.03
set aspect_band      0.15

set used 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        set used [expr {$used + [area_of [$inst getMaster]]}]
    }
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($utilization - $core_utilization) > $utilization_band} {
    fault [format "utilization %.1f%% is outside %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_band}]]
}
lappend checked [format "utilization %.1f%%" [expr {100 * $utilization}]]

if {[info exists die_aspect]} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - $die_aspect) > $aspect_band} {
        fault [format "die aspect %.2f is outside %.2f +- %.2f" $aspect $die_aspect $aspect_band]
    }
    lappend checked [format "die %.2f x %.2f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# ---------------------------------------------------------------------------
# Die area and macro stack
# ---------------------------------------------------------------------------

set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {[info exists die_area_max_um2]} {
    if {$die_area > $die_area_max_um2} {
        fault [format "die area %.0f um2 is over %.0f um2" $die_area $die_area_max_um2]
    }
    lappend checked [format "die area %.0f um2, at most %.0f" $die_area $die_area_max_um2]
}

# Each bank pair faces its pin channel, pairs meet back to back, and the
# corner turn sits under its tile across the logic channel.
if {[info exists pin_channel_um]} {
    set tolerance 0.01
    set stack [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_tile(\d)$} $name -> column]} {
            dict set stack $column tile [$inst getBBox]
        } elseif {[regexp {g_column\\?\[(\d)\\?\]\.u_ct_sram} $name -> column] && [[$inst getMaster] isBlock]} {
            dict set stack $column corner [$inst getBBox]
        } elseif {[regexp {g_column\\?\[(\d)\\?\].*g_stream\\?\[(\d)\\?\].*g_pair\\?\[(\d)\\?\].*g_word\\?\[(\d)\\?\]} $name -> column stream pair word] \
                  && [[$inst getMaster] isBlock]} {
            dict set stack $column [expr {2 * $stream + $pair}] $word [$inst getBBox]
        }
    }
    set gaps 0
    foreach column [lsort [dict keys $stack]] {
        set entry [dict get $stack $column]
        if {![dict exists $entry tile] || ![dict exists $entry corner]} {
            fault "column $column has no tile or no corner turn"
            continue
        }
        set channel [microns [expr {[[dict get $entry tile] yMin] - [[dict get $entry corner] yMax]}]]
        if {[info exists logic_channel_um] && abs($channel - $logic_channel_um) > $tolerance} {
            fault [format "column %d's logic channel is %.2f um, not %.2f" $column $channel $logic_channel_um]
        }
        set above [[dict get $entry corner] yMin]
        foreach slot {0 1 2 3} {
            if {![dict exists $entry $slot 0] || ![dict exists $entry $slot 1]} {
                fault "column $column has no bank pair in slot $slot"
                break
            }
            set upper [dict get $entry $slot 1]
            set lower [dict get $entry $slot 0]
            set back    [microns [expr {$above - [$upper yMax]}]]
            set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
            if {abs($back - $back_gap_um) > $tolerance} {
                fault [format "column %d slot %d sits %.2f um under its neighbour, not %.2f" $column $slot $back $back_gap_um]
            }
            set wanted [lindex $pin_channel_um $slot]
            if {abs($channel - $wanted) > $tolerance} {
                fault [format "column %d slot %d has a pin channel of %.2f um, not %.2f" $column $slot $channel $wanted]
            }
            set above [$lower yMin]
            incr gaps 2
        }
    }
    lappend checked "$gaps pin channels and back gaps of [dict size $stack] columns"
}

# ---------------------------------------------------------------------------
# Pin sides and offsets
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Signal layers of each level, from the specification
set signal_layer_limit {fdmt_tile Metal4 fdmt_top Metal5}
set limit_layer [dict get $signal_layer_limit $design_name]
set top_level   [[$tech findLayer $limit_layer] getRoutingLevel]
if {[[$tech findLayer $route_top_layer] getRoutingLevel] > $top_level} {
    fault "the settings route signals up to $route_top_layer, above $limit_layer"
}
set sides 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)} $name -> base
    set side [pin_side $bterm]
    set wanted ""
    foreach {patterns edge} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $base]} {
                set wanted $edge
            }
        }
    }
    if {$wanted eq ""} {
        fault "$name has no edge in the settings"
    } elseif {$side ne $wanted} {
        fault "$name is on the $side edge, not $wanted"
    } else {
        incr sides
    }
    foreach layer [pin_layers $bterm] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            fault "$name has a pin on $layer, above $limit_layer"
        }
    }
}
lappend checked "$sides pins on their edges"

set mirrored 0
foreach bterm [$block getBTerms] {
    regexp {^([^\[]+)(.*)$} [$bterm getName] -> base bit
    if {![dict exists $pin_mirrors $base]} continue
    set partner [$block findBTerm "[dict get $pin_mirrors $base]$bit"]
    if {$partner eq "NULL"} {
        fault "[$bterm getName] has no partner on the east edge"
        continue
    }
    set here  [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set there [expr {([[$partner getBBox] yMin] + [[$partner getBBox] yMax]) / 2}]
    if {$here != $there} {
        fault "[$bterm getName] and [$partner getName] sit at [microns $here] and [microns $there] um"
    }
    incr mirrored
}
lappend checked "$mirrored mirrored pin pairs"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            fault "[$net getName] is routed on [$layer getName], above $limit_layer"
            break
        }
    }
}
lappend checked "$wires routed signal nets, none above $limit_layer"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $name]} {
        lappend flops $inst
        if {[string match sg13g2_sdf* $name]} {
            incr scan_flops
        }
    }
}
if {$scan_flops != [llength $flops]} {
    fault "[expr {[llength $flops] - $scan_flops}] of [llength $flops] flops are not scan flops"
}

# The loads that a net reaches through buffers and delay cells.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[chain_loads $next]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Chains through a partition start at its scan output.
set through {}
if {[info exists scan_through_chains]} {
    set through $scan_through_chains
}
set stitched 0
foreach chain [concat $through $scan_chains] {
    if {$chain in $through} {
        set start "$scan_through_instance/$scan_out_port\[$chain\]"
        set net [[[$block findInst $scan_through_instance] findITerm "$scan_out_port\[$chain\]"] getNet]
    } else {
        set start "$scan_in_port\[$chain\]"
        set net [[$block findBTerm $start] getNet]
    }
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next "NULL"
        foreach load [chain_loads $net] {
            if {[string match *dbBTerm* $load]} {
                set end [$load getName]
                continue
            }
            set pin [[$load getMTerm] getName]
            set inst [$load getInst]
            if {$pin eq "SCD"} {
                set next [[$inst findITerm Q] getNet]
                incr length
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $scan_lockup_cell} {
                set next [[$inst findITerm Q] getNet]
            }
        }
        if {$length > [llength $flops]} {
            fault "scan chain $chain loops"
            break
        }
        set net $next
    }
    if {$end ne "$scan_out_port\[$chain\]"} {
        fault "scan chain $chain from $start ends at '$end', not $scan_out_port\[$chain\]"
    }
    if {$length == 0} {
        fault "scan chain $chain holds no flops"
    }
    incr stitched $length
    lappend checked "scan chain $chain: $length flops"
}
if {$stitched != [llength $flops]} {
    fault "the chains hold $stitched flops of [llength $flops]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Orientations and keep-outs, where the block has macros.
if {[info exists macro_orientations]} {
    set halo [ord::microns_to_dbu $macro_halo_um]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set allowed {}
        foreach {pattern orients} $macro_orientations {
            if {[string match $pattern $name]} {
                set allowed $orients
                break
            }
        }
        if {[$inst getOrient] ni $allowed} {
            fault "$name is placed [$inst getOrient], not one of {$allowed}"
        }
    }

    # Abutted macros are exempt from each other's keep-out only. The row
    # check below holds them edge to edge.
    foreach inst $macros {
        set name [$inst getName]
        set abuts [expr {[[$inst getMaster] getName] in $macro_abutting}]
        set box [$inst getBBox]
        set low_x  [expr {[$box xMin] - $halo}]
        set low_y  [expr {[$box yMin] - $halo}]
        set high_x [expr {[$box xMax] + $halo}]
        set high_y [expr {[$box yMax] + $halo}]
        foreach other [$block getInsts] {
            if {$other eq $inst || [[$other getMaster] isFiller]} continue
            if {$abuts && [[$other getMaster] getName] in $macro_abutting} continue
            set cell [$other getBBox]
            if {[$cell xMin] < $high_x && [$cell xMax] > $low_x && [$cell yMin] < $high_y && [$cell yMax] > $low_y} {
                fault "[$other getName] lies within the keep-out of $name"
            }
        }
    }
    lappend checked "[llength $macros] macros in their orientations and keep-outs"
}

# ---------------------------------------------------------------------------
# Abutment
# ---------------------------------------------------------------------------

# Core edge of the abutted row, from the specification
set abutment_edge {fdmt_top north}

if {[dict exists $abutment_edge $design_name]} {
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $macro_abutting} {
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    if {[llength $row] < 2} {
        fault "[llength $row] abutted macros of {$macro_abutting} found, a row needs two"
    }

    set core_edge [$core yMax]
    foreach inst $row {
        set box [$inst getBBox]
        if {[$box yMax] != $core_edge} {
            fault [format "%s ends at y = %.3f um, not at the core's north edge (%.3f um)" \
                [$inst getName] [microns [$box yMax]] [microns $core_edge]]
        }
    }

    # Each macro touches its east neighbour along the full height.
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set a [$west getBBox]
        set b [$east getBBox]
        set pair "[$west getName] and [$east getName]"
        if {[$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]} {
            fault [format "%s are offset by %.3f um north-south" $pair [microns [expr {[$b yMin] - [$a yMin]}]]]
        }
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap > 0} {
            fault [format "%s leave a gap of %.3f um" $pair [microns $gap]]
        } elseif {$gap < 0} {
            fault [format "%s overlap by %.3f um" $pair [microns [expr {-$gap}]]]
        }
    }
    lappend checked "[llength $row] macros abutted along the [dict get $abutment_edge $design_name] edge"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach line $checked {
    puts "checked: $line"
}
if {[llength $faults]} {
    foreach line [lrange $faults 0 49] {
        puts "FAIL: $line"
    }
    puts "check_floorplan: FAIL [llength $faults] faults in $db_file"
    exit 1
}
puts "check_floorplan: PASS $db_file"
