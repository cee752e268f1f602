# ---------------------------------------------------------------------------
# eco_routed.tcl
# Second ECO round of the top, on the first round's extracted routes
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl

set ::clock_tree_built 1
open_stage 7_eco

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
read_corner_spefs $build/objects/7_eco {slow fast}
report_stage 7_eco_routed_before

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

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set pins_before [net_pins]
global_route -start_incremental

set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# Leaves of buf_4 and buf_8, the first round's own leaves among them, whose
# sinks exceed 0.15 ns at slow on the routed wires take the next size up.
set clock_leaf_slew_ns 0.15
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_leaf_slew_ns} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $sized $cell] >= 0} continue
    set master [get_property [get_cells $cell] ref_name]
    set size [lsearch -exact $clock_buffer_sizes $master]
    if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1} continue
    set bigger [lindex $clock_buffer_sizes [expr {$size + 1}]]
    utl::info FLW 61 "$cell: $master to $bigger, sink slew [format %.3f $slew] ns at slow"
    replace_cell $cell $bigger
    lappend sized $cell
}

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# Only the final stage's antenna diodes change these wires now, so drivers
# are sized against 3% more wire capacitance. Sizing keeps every wire.
set electrical_wire_margin 1.03
scale_spef $build/objects/7_eco_slow.spef $build/objects/7_eco_margin_slow.spef $electrical_wire_margin
read_corner_spefs $build/objects/7_eco_margin {slow}

set drive_sizes {1 2 4 8 16}
for {set round 0} {$round < $electrical_size_rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators -corner slow \
        > $build/reports/7_eco_routed_electrical_$round.rpt
    set cells {}
    set drivers {}
    set file [open $build/reports/7_eco_routed_electrical_$round.rpt]
    foreach line [split [read $file] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $pin] != 1} continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
        if {[lsearch -exact $drivers [get_full_name $pin]] < 0} { lappend drivers [get_full_name $pin] }
    }
    close $file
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
    utl::info FLW 65 "routed electrical sizing round $round: $resized of [llength $cells] drivers sized up"
    if {$resized == 0} break
}

# What sizing cannot mend, a tile output or a gate or delay cell with no
# stronger size, gets a buf_8 at its output pin (outside the tile for a
# tile's pin), as in the first round.
set drive_buffers 0
foreach driver $drivers {
    set driver [get_pins $driver]
    set cell   [get_cells -of_objects $driver]
    if {[regexp {_(8|16)$} [get_property $cell ref_name]]} continue
    set net   [get_nets -of_objects $driver]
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
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_routed_drive_$drive_buffers -net_name eco_routed_drive_net_$drive_buffers
    incr drive_buffers
}
utl::info FLW 69 "$drive_buffers drivers still over a limit buffered at their outputs"
read_corner_spefs $build/objects/7_eco {slow}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Setup is repaired by sizing alone, which keeps the routes; hold by
# buffers, as in the first round.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ns

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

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
utl::info FLW 60 "$changed nets changed by the second round are routed again"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $build/reports/7_eco_routed_drc.rpt -verbose 1]
if {[info exists route_detail_rounds]} {
    lappend route_args -droute_end_iter $route_detail_rounds
}
detailed_route {*}$route_args

filler_placement $fill_cells
global_connect

check_supplies
check_antennas -report_file $build/reports/7_eco_antenna.rpt

save_stage 7_eco

write_corner_spefs $build/objects/7_eco {slow fast}
read_corner_spefs $build/objects/7_eco {slow fast}
report_stage 7_eco
