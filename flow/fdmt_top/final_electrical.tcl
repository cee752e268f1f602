# ---------------------------------------------------------------------------
# final_electrical.tcl
# Slew and capacitance of the final top on its extracted wires
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/fdmt_top/closure.tcl

set ::clock_tree_built 1
open_extracted_stage 8_final

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# A pass also runs for setup alone, since the antenna repair and the
# reroutes of the pass before change wires after the last timing repair.
set pass $::env(FINAL_PASS)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# The window through the hierarchy on the final wires (closure.tcl): the
# ECO's second round and the passes before can leave sinks ahead of it.
set early_clock [clock_window_early]

# Clock sinks over clock_leaf_slew_ns at slow, which the final stage's
# antenna diodes can bring over after the ECO's leaf step: in run 038 two
# diodes on a 560 um leaf of a buf_16 left a corner-turn flop of column 3
# at 156.91 ps at typical, against 150 ps.
set far_sinks [dict create]
foreach pin [eco_register_clock_pins] {
    if {[get_property $pin slew_max] <= $clock_leaf_slew_ns} continue
    set driver [eco_driver $pin]
    if {[llength $driver] != 1} continue
    dict lappend far_sinks [get_full_name $driver] $pin
}

# Drivers are judged with 3% more wire capacitance at slow, as in the
# ECO's second round, since the nets of every cell that this pass changes
# are routed again.
set electrical_wire_margin 1.03
scale_spef $build/objects/8_final_slow.spef $build/objects/8_final_margin_slow.spef $electrical_wire_margin
read_corner_spefs $build/objects/8_final_margin {slow}

set drivers [electrical_drivers $build/reports/8_final_electrical_${pass}_before.rpt]
if {![llength $drivers] && $setup_slack >= 0.0 && !$early_clock && ![dict size $far_sinks]} {
    utl::info FLW 75 "pass $pass: no driver over a slew or capacitance limit, no setup miss and no clock sink ahead of the window or over its slew on the final wires"
    exit
}
utl::info FLW 78 [format "pass %d: %d drivers over a slew or capacitance limit, worst setup slack %.3f ns, clock sinks ahead of the window: %s, on the final wires" \
    $pass [llength $drivers] $setup_slack [expr {$early_clock ? "yes" : "no"}]]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set pins_before [net_pins]
global_route -start_incremental
set masters_before [cell_masters]

# Clock pads first, on the final wires without the margin
if {$early_clock} {
    read_corner_spefs $build/objects/8_final {slow}
    set clock_pads [clock_window_pads 2 final_clock_pad_$pass]
    utl::info FLW 121 "pass $pass: $clock_pads clock pads ahead of the window"
    read_corner_spefs $build/objects/8_final_margin {slow}
    set drivers [electrical_drivers $build/reports/8_final_electrical_${pass}_pads.rpt]
}

# Registers that capture an input and miss setup, padded at their clock
# pin on the final wires without the margin. Input budgets count from the
# clock's mean arrival at its registers, and in run 041 nine output
# registers that out_ready loads through the collector's output muxes
# were clocked about 0.4 ns ahead of that reference and missed setup by
# up to 0.218 ns in sign-off, where sizing had nothing left. Each round
# pads such a register once, while its clock stays a pad's delay inside
# the window's end.
proc input_capture_pads {rounds prefix} {
    global build clock_pad_cell clock_late_derate
    set pads 0
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [clock_window] low high
        set report $build/reports/8_final_inputs_${prefix}_$round.rpt
        report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0.05 -format end > $report
        set targets {}
        set handle [open $report]
        foreach line [split [read $handle] \n] {
            set words [regexp -all -inline {\S+} $line]
            if {[string match (*) [lindex $words end]]} {
                set words [lrange $words 0 end-1]
            }
            if {[llength $words] < 2 || ![string is double -strict [lindex $words end]]} continue
            set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $words 0]]]
            if {[llength $endpoint] != 1} continue
            set pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "direction == input && is_clock"]
            if {[llength $pin] != 1} continue
            set arrival [expr {[get_property $pin arrival_max_rise] / $clock_late_derate}]
            if {$arrival > $high - 0.25} continue
            lappend targets [get_full_name $pin]
        }
        close $handle
        set targets [lsort -unique $targets]
        utl::info FLW 125 "input capture round $round: [llength $targets] registers padded at their clock pin"
        if {![llength $targets]} break
        foreach name $targets {
            set pin [get_pins $name]
            eco_clock_buffer $clock_pad_cell [list $pin] ${prefix}_$pads [eco_centroid [list $pin]]
            incr pads
        }
    }
    return $pads
}
read_corner_spefs $build/objects/8_final {slow}
set input_pads [input_capture_pads 3 final_input_pad_$pass]
read_corner_spefs $build/objects/8_final_margin {slow}
if {$input_pads} {
    set drivers [electrical_drivers $build/reports/8_final_electrical_${pass}_inputs.rpt]
}

# A buf_8 of their own beside clock sinks over their slew, grouped by
# place, as in the ECO
set clock_leaves 0
dict for {driver pins} $far_sinks {
    foreach group [eco_pin_groups $pins 60] {
        eco_clock_buffer sg13g2_buf_8 $group final_clock_leaf_${pass}_$clock_leaves
        utl::info FLW 122 "pass $pass: [llength $group] clock pins behind $driver over\
            [format %.3f $clock_leaf_slew_ns] ns at slow get a leaf buffer of their own"
        incr clock_leaves
    }
}

# Sizing, then a buf_8 where no size is left
for {set round 0} {$round < $electrical_size_rounds} {incr round} {
    set resized [size_up_drivers $drivers]
    utl::info FLW 65 "final electrical sizing pass $pass round $round: $resized drivers sized up"
    set drivers [electrical_drivers $build/reports/8_final_electrical_${pass}_$round.rpt]
    if {$resized == 0 || ![llength $drivers]} break
}
set drivers [electrical_drivers $build/reports/8_final_electrical_${pass}_left.rpt]
set drive_buffers [buffer_drivers $drivers final_drive_${pass} $build/reports/8_final_electrical_${pass}_left.rpt]
utl::info FLW 69 "$drive_buffers drivers still over a limit buffered at their outputs"
read_corner_spefs $build/objects/8_final {slow}

# Timing after the edits, setup by sizing alone and hold by buffers, as in
# the ECO's second round
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ns

set changed [route_changed_nets $masters_before $pins_before $build/reports/8_final_electrical_${pass}_drc.rpt]
utl::info FLW 60 "$changed nets changed by final sizing pass $pass routed again"

filler_placement $fill_cells
global_connect
save_final_stage 8_final_sized_$pass

set handle [open $build/objects/8_final_sized.txt w]
puts $handle $changed
close $handle
