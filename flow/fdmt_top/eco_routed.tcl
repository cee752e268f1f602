# ---------------------------------------------------------------------------
# eco_routed.tcl
# Second ECO round of the top, on the first round's extracted routes
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/fdmt_top/closure.tcl

set ::clock_tree_built 1
open_extracted_stage 7_eco

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
report_stage 7_eco_routed_before

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set pins_before [net_pins]
global_route -start_incremental

set masters_before [cell_masters]

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# Leaves of buf_4 and buf_8, the first round's own leaves among them, whose
# sinks exceed 0.15 ns at slow on the routed wires take the next size up.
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

# Sinks still over clock_leaf_slew_ns at slow behind a leaf that has no
# size left (a buf_16) get a buf_8 of their own beside them, grouped by
# place, as in the first round, which judged them on the wires before its
# edits. Run 033 signed off one clock pin at 153.64 ps at typical, against
# 150 ps: a read word flop of column 2, 537 um south of its buf_16 leaf,
# which read 0.196 ns at slow on the final wires.
set clock_leaf_group_um 60
set clock_leaves 0
set far_sinks [dict create]
foreach pin [eco_register_clock_pins] {
    if {[get_property $pin slew_max] <= $clock_leaf_slew_ns} continue
    set driver [eco_driver $pin]
    if {[llength $driver] != 1} continue
    dict lappend far_sinks [get_full_name $driver] $pin
}
dict for {driver pins} $far_sinks {
    foreach group [eco_pin_groups $pins $clock_leaf_group_um] {
        eco_clock_buffer sg13g2_buf_8 $group eco_routed_clock_leaf_$clock_leaves
        utl::info FLW 119 "[llength $group] clock pins behind $driver over\
            [format %.3f $clock_leaf_slew_ns] ns at slow get a leaf buffer of their own"
        incr clock_leaves
    }
}

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# Only the final stage's antenna diodes change these wires now, so drivers
# are sized against 3% more wire capacitance. Sizing keeps every wire.
set electrical_wire_margin 1.03
scale_spef $build/objects/7_eco_slow.spef $build/objects/7_eco_margin_slow.spef $electrical_wire_margin
read_corner_spefs $build/objects/7_eco_margin {slow}

for {set round 0} {$round < $electrical_size_rounds} {incr round} {
    set drivers [electrical_drivers $build/reports/7_eco_routed_electrical_$round.rpt]
    set resized [size_up_drivers $drivers]
    utl::info FLW 65 "routed electrical sizing round $round: $resized drivers sized up"
    if {$resized == 0} break
}

# What sizing cannot mend gets a buf_8, at a weak driver's output or
# beside a strong driver's far loads.
set drivers [electrical_drivers $build/reports/7_eco_routed_electrical_left.rpt]
set drive_buffers [buffer_drivers $drivers eco_routed_drive $build/reports/7_eco_routed_electrical_left.rpt]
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

set changed [route_changed_nets $masters_before $pins_before $build/reports/7_eco_routed_drc.rpt]
utl::info FLW 60 "$changed nets changed by the second round routed again"

filler_placement $fill_cells
global_connect

check_supplies
check_antennas -report_file $build/reports/7_eco_antenna.rpt

save_stage 7_eco

write_corner_spefs $build/objects/7_eco {slow fast}
read_corner_spefs $build/objects/7_eco {slow fast}
report_stage 7_eco
