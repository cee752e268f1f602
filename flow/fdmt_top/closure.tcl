# ---------------------------------------------------------------------------
# closure.tcl
# Procedures of the top's closure rounds on routed wires
# ---------------------------------------------------------------------------

# Each net's pins and their cells' places, so that the wires of every net
# that a round touches can be removed before it is routed again
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Each cell's master, so that cells that a round leaves alone can be
# locked while the changed ones are legalized
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# The driving pins of every pin over its slew or capacitance limit, from
# report_check_types, whose report is kept. Both corners are read, since
# the SRAMs' input slew limit is tighter at fast (0.38 ns) than at slow
# (0.595 ns): a trial on run 025's top left two SRAM address inputs at
# 0.383 ns at fast, with nothing over a limit at slow.
proc electrical_drivers {report} {
    report_check_types -max_slew -max_capacitance -violators -corner slow > $report
    report_check_types -max_slew -max_capacitance -violators -corner fast >> $report
    set drivers {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $pin] != 1} continue
        }
        set name [get_full_name $pin]
        if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
    }
    close $file
    return $drivers
}

# Each driver's cell takes the next usable size of its family, in place.
# Returns the number of cells sized.
proc size_up_drivers {drivers} {
    global dont_use_cells
    set drive_sizes {1 2 4 8 16}
    set cells {}
    foreach driver $drivers {
        set cell [get_full_name [get_cells -of_objects [get_pins $driver]]]
        if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
    set resized 0
    foreach cell $cells {
        set master [get_property [get_cells $cell] ref_name]
        if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
        set at [lsearch -exact $drive_sizes $size]
        if {$at < 0} continue
        foreach bigger [lrange $drive_sizes [expr {$at + 1}] end] {
            set usable [llength [get_lib_cells -quiet */$family$bigger]]
            foreach pattern $dont_use_cells {
                if {[string match $pattern $family$bigger]} { set usable 0 }
            }
            if {$usable} {
                replace_cell $cell $family$bigger
                incr resized
                break
            }
        }
    }
    return $resized
}

# Drivers that sizing cannot mend, a tile output or a gate or delay cell
# with no stronger size, get a buf_8 at their output pin (outside the tile
# for a tile's pin). A driver of size 8 or 16 gains nothing from a buf_8
# behind it. Where its far loads are still over a limit, the wire itself
# is too slow (a trial on run 025's top: a buf_16 with 0.028 ns at its
# output and 0.383 ns at two SRAM address inputs 560 um away), so those
# loads get a buf_8 at their centroid and the long wire drives only its
# input. The report is the one that gave the drivers. Returns the number
# of buffers.
proc buffer_drivers {drivers prefix report} {
    set far_loads [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict set far_loads [get_full_name $driver] [get_full_name $pin] 1
    }
    close $file

    set count 0
    foreach driver $drivers {
        set driver [get_pins $driver]
        set cell   [get_cells -of_objects $driver]
        set net    [get_nets -of_objects $driver]
        if {[regexp {_(8|16)$} [get_property $cell ref_name]]} {
            if {![dict exists $far_loads [get_full_name $driver]]} continue
            set loads [get_pins [dict keys [dict get $far_loads [get_full_name $driver]]]]
            set x 0
            set y 0
            foreach load $loads {
                set box [[sta::sta_to_db_pin $load] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [expr {$x / [llength $loads]}]
            set y [expr {$y / [llength $loads]}]
        } else {
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {![llength $loads]} continue
            set box [[sta::sta_to_db_pin $driver] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} {
                set outline [$inst getBBox]
                set step [ord::microns_to_dbu 5.0]
                set edges [list \
                    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $step}] $y] \
                    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $step}] $y] \
                    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $step}]] \
                    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $step}]]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    return $count
}

# ---------------------------------------------------------------------------
# Helpers of the clock edits
# ---------------------------------------------------------------------------

proc eco_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_centroid {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [eco_xy $pin] px py
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

proc eco_driver {pin} {
    return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# A buffer that an edit adds to the clock network drives a clock net, as
# the tree's own buffers do. The buffer goes to the given place, or to the
# centroid of its loads.
proc eco_clock_buffer {cell pins name {location {}}} {
    if {![llength $location]} {
        set location [eco_centroid $pins]
    }
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [eco_driver [lindex $pins 0]]]]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSigType CLOCK
        }
    }
}

proc eco_register_clock_pins {args} {
    return [get_pins -of_objects [all_registers -edge_triggered {*}$args] \
                -filter "direction == input && is_clock"]
}

# Pins grouped by place from west to east: each group holds the pins
# within distance_um of its first pin.
proc eco_pin_groups {pins distance_um} {
    set distance [ord::microns_to_dbu $distance_um]
    set left [lsort -integer -index 1 [lmap pin $pins {list $pin {*}[eco_xy $pin]}]]
    set groups {}
    while {[llength $left]} {
        lassign [lindex $left 0] -> x y
        set group {}
        set rest {}
        foreach item $left {
            lassign $item pin px py
            if {abs($px - $x) + abs($py - $y) <= $distance} {
                lappend group $pin
            } else {
                lappend rest $item
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

# ---------------------------------------------------------------------------
# Clock window through the hierarchy
# ---------------------------------------------------------------------------

# The tiles' flops, the top's flops and the SRAMs are held to one window
# of at most 0.8 ns at slow through the hierarchy. Run 022 read 4.036 to
# 4.897 ns (0.860 ns): the corner-turn writers of columns 2 and 3 and two
# corner-turn SRAM clock pins of column 0 came first, 58 sinks under
# 4.15 ns, while the collector's gated entries ended the window. On the
# extracted wires each early leaf is delayed by buffers at its input, or
# at the sink itself where the leaf also drives late sinks, until every
# sink lies within clock_skew_target_ns of the latest. A tile pin counts
# with the tile's own insertion (1.946 to 2.278 ns in its insertion check
# with diodes at its pins, run 033; run 022: 1.956 to 2.275 ns), and a
# tile pin that comes early is delayed by buffers at the pin itself: in
# run 033 tile 0's earliest flop opened the window at 4.028 ns against
# 4.916 ns at a collector entry (0.889 ns against the check's 0.8 ns),
# since only the top's own sinks were padded. Arrivals here carry the late
# derate, which the window of the check does not.
#
# The ECO's first round pads; its second round and the final stage's
# passes then give far sinks leaves of their own and size drivers, which
# can move sinks ahead of the window again: in run 034 the own buf_8 leaf
# of the second round brought three read word flops of column 2 to
# 4.119 ns, against the first round's floor of 4.165 ns (skew 0.790 ns).
# The final stage's passes therefore read the window on the final wires
# and pad again.
set clock_skew_target_ns 0.74
set clock_late_derate    1.05
set tile_insertion_ns    {1.946 2.278}
set clock_pad_cell       sg13g2_buf_4

proc clock_tile_pins {} {
    return [lmap inst [get_cells -filter "ref_name == fdmt_tile"] {get_pins [get_full_name $inst]/clk}]
}

# The window's first and last arrival at slow without derates, and the
# arrival of each of the top's own sinks
proc clock_window {} {
    global tile_insertion_ns clock_late_derate
    set tile_clock_pins [clock_tile_pins]
    set arrivals [dict create]
    foreach pin [eco_register_clock_pins -clock clk] {
        if {[lsearch -exact $tile_clock_pins $pin] >= 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e6} continue
        dict set arrivals [get_full_name $pin] [expr {$arrival / $clock_late_derate}]
    }
    set high [tcl::mathfunc::max {*}[dict values $arrivals]]
    set low  [tcl::mathfunc::min {*}[dict values $arrivals]]
    foreach pin $tile_clock_pins {
        set arrival [expr {[get_property $pin arrival_max_rise] / $clock_late_derate}]
        set high [expr {max($high, $arrival + [lindex $tile_insertion_ns 1])}]
        set low  [expr {min($low,  $arrival + [lindex $tile_insertion_ns 0])}]
    }
    return [list $low $high $arrivals]
}

# Whether a sink or tile lies ahead of the window's floor
proc clock_window_early {} {
    global clock_skew_target_ns
    lassign [clock_window] low high
    return [expr {$low < $high - $clock_skew_target_ns}]
}

# Pads in up to the given rounds, named from prefix; returns their count
proc clock_window_pads {rounds prefix} {
    global clock_skew_target_ns tile_insertion_ns clock_late_derate clock_pad_cell
    set tile_clock_pins [clock_tile_pins]
    set clock_pads 0
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [clock_window] low high arrivals
        if {!$round} {
            set first_high $high
        }
        set floor [expr {$high - $clock_skew_target_ns}]
        utl::info FLW 64 [format "clock window %.3f to %.3f ns at slow, without derates, with %d pad buffers" $low $high $clock_pads]
        if {$low >= $floor} break
        # Early sinks by the input of their leaf
        set leaves [dict create]
        dict for {name arrival} $arrivals {
            if {$arrival >= $floor} continue
            set pin [get_pins $name]
            dict lappend leaves [get_full_name [get_cells -of_objects [eco_driver $pin]]] $pin
        }
        dict for {leaf pins} $leaves {
            set latest 0.0
            set loads [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]
            foreach load $loads {
                set name [get_full_name $load]
                if {[dict exists $arrivals $name]} {
                    set latest [expr {max($latest, [dict get $arrivals $name])}]
                }
            }
            set master [get_property [get_cells $leaf] ref_name]
            if {[regexp {^sg13g2_buf_} $master] && $latest < $floor} {
                set targets [list [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]]
            } else {
                set targets $pins
            }
            foreach target $targets {
                eco_clock_buffer $clock_pad_cell [list $target] ${prefix}_$clock_pads \
                    [eco_centroid [list $target]]
                incr clock_pads
            }
        }
        # Early tiles by their clock pin
        foreach pin $tile_clock_pins {
            set arrival [expr {[get_property $pin arrival_max_rise] / $clock_late_derate}]
            if {$arrival + [lindex $tile_insertion_ns 0] >= $floor} continue
            utl::info FLW 120 [format "%s: tile clock pin at %.3f ns, its earliest flop at %.3f ns, padded" \
                [get_full_name $pin] $arrival [expr {$arrival + [lindex $tile_insertion_ns 0]}]]
            eco_clock_buffer $clock_pad_cell [list $pin] ${prefix}_$clock_pads \
                [eco_centroid [list $pin]]
            incr clock_pads
        }
    }
    lassign [clock_window] low high arrivals
    utl::info FLW 64 [format "clock window %.3f to %.3f ns at slow, without derates, with %d pad buffers" $low $high $clock_pads]
    if {$high > $first_high + 0.005} {
        utl::warn FLW 71 [format "the pads moved the window's end from %.3f to %.3f ns" $first_high $high]
    }
    if {$high - $low > $clock_skew_target_ns + 0.005} {
        utl::warn FLW 70 [format "clock window of %.3f ns still over %.3f ns after %d rounds" \
            [expr {$high - $low}] $clock_skew_target_ns $rounds]
    }
    return $clock_pads
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# Cells whose master is unchanged are locked while the new and resized
# cells are legalized, and every net whose pins changed or moved loses its
# wires and is routed again. Violations that the router leaves are repaired
# as in the ECO stage (last_shorts.tcl); the caller has removed the fillers.
# Returns the number of nets routed again.
source flow/lib/last_shorts.tcl
proc route_changed_nets {masters_before pins_before drc_report} {
    global route_detail_rounds
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    global_route -end_incremental -allow_congestion
    set route_args [list -output_drc $drc_report -verbose 1]
    if {[info exists route_detail_rounds]} {
        lappend route_args -droute_end_iter $route_detail_rounds
    } else {
        lappend route_args -droute_end_iter 20
    }
    detailed_route {*}$route_args
    repair_last_violations $drc_report 2 $route_args
    return $changed
}

# ---------------------------------------------------------------------------
# Final outputs
# ---------------------------------------------------------------------------

# The final database, its DEF, netlists and extracted wires, as the final
# stage writes them, with a stage report under the given name
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. Read before any wire, they
# chose on unloaded clock nets, and a trial of the final top then timed
# out_ready against a register 0.16 ns earlier than sign-off's choice, so
# its final setup repair passed a path that sign-off failed by 0.059 ns.
# The stage's own extraction is read first, and the choice matches
# sign-off's within a picosecond.
proc open_extracted_stage {stage} {
    global build rc_script clock_wire_layer
    read_libraries
    read_db $build/$stage.odb
    read_corner_spefs $build/objects/$stage {slow fast}
    read_constraints
    source $rc_script
    if {$clock_wire_layer ne ""} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

proc save_final_stage {report} {
    global build fill_cells
    check_placement -verbose
    check_supplies
    check_macros
    write_def $build/8_final.def
    write_verilog $build/8_final.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/8_final_power.v
    save_stage 8_final
    write_corner_spefs $build/objects/8_final {slow fast}
    read_corner_spefs $build/objects/8_final {slow fast}
    report_stage $report
}

# ---------------------------------------------------------------------------
# Abutment straps
# ---------------------------------------------------------------------------

# A net that two abutted tile pins join has no wire in the top, and so no
# parasitics in the top's extraction (360 such nets in run 025). Each gets
# a strap on the pins' layer from one pin's centre to the other's, at the
# layer's width, which lies inside the two pin shapes: the metal is the
# pins' own, and the join is a routed wire of the top. Every net of two
# tile pins alone must take a strap: one whose pins do not touch, do not
# line up or are narrower than the layer's width stops the stage. Returns
# the number of straps.
proc strap_abutted_nets {} {
    set count  0
    set faults {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" || [llength [$net getBTerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 2} continue
        set blocks 0
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] isBlock]} { incr blocks }
        }
        if {$blocks != 2} continue
        set pins {}
        foreach iterm $iterms {
            set shapes {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
            if {[llength $shapes] != 1} break
            set box [$iterm getBBox]
            lappend pins [list $iterm [[lindex $shapes 0] getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $pins] != 2} {
            lappend faults "[$net getName]: a tile pin of more than one shape"
            continue
        }
        lassign [lindex $pins 0] first layer ax0 ay0 ax1 ay1
        lassign [lindex $pins 1] second other bx0 by0 bx1 by1
        set ax [expr {($ax0 + $ax1) / 2}]
        set ay [expr {($ay0 + $ay1) / 2}]
        set bx [expr {($bx0 + $bx1) / 2}]
        set by [expr {($by0 + $by1) / 2}]
        set narrowest [expr {min($ax1 - $ax0, $ay1 - $ay0, $bx1 - $bx0, $by1 - $by0)}]
        if {$layer ne $other || $ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1 ||
            ($ax != $bx && $ay != $by) || $narrowest < [$layer getWidth]} {
            lappend faults "[$net getName]: tile pins that do not touch in line at the layer's width"
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $ax $ay
        $encoder addITerm $first
        $encoder addPoint $bx $by
        $encoder addITerm $second
        $encoder end
        incr count
    }
    if {[llength $faults]} {
        utl::error FLW 79 "[llength $faults] nets of two tile pins take no strap:\n[join [lrange $faults 0 9] \n]"
    }
    return $count
}
