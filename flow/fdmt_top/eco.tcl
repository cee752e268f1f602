# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed top
# ---------------------------------------------------------------------------

# The helpers of the clock edits are in closure.tcl, which the second
# round reads too.
source flow/fdmt_top/closure.tcl

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# Clock pins are held to 150 ps of slew at typical. Run 009 left 11 over
# it (552.7 ps at worst), all on sinks far from a buf_16, which clock.tcl
# now buffers; its estimate after the tree left one clock pin over 150 ps
# at slow (191 ps). A leaf of buf_4 or buf_8 whose sinks exceed
# clock_leaf_slew_ns at slow on the extracted wires takes the next size
# up, in place.
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized {}
foreach pin [eco_register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_leaf_slew_ns} continue
    set driver [eco_driver $pin]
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

# Run 023 left 23 clock pins over 150 ps at typical (199 ps at worst and
# 243 ps at slow) behind leaves of buf_16 that the step above had sized:
# those leaves' read word flops lie in the next pin channel, and the wire
# to them crosses an SRAM (955 um of wire for a span of 450 um). Sinks
# still over clock_leaf_slew_ns at slow get a buf_8 of their own beside
# them, which the long wire then drives alone. Such sinks of one leaf can
# lie in different pin channels (run 025: two read word flops 446 um
# apart shared one such buffer, legalized beside one of them, and the
# other read 163 ps at typical), so they are grouped by place first: each
# group holds the sinks within clock_leaf_group_um of its first sink, from
# west to east.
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
        eco_clock_buffer sg13g2_buf_8 $group eco_clock_leaf_$clock_leaves
        utl::info FLW 62 "[llength $group] clock pins behind $driver over [format %.3f $clock_leaf_slew_ns] ns at slow get a leaf buffer of their own"
        incr clock_leaves
    }
}

# Clock buffers over the kit's fanout of 8. In run 022 a repeater that the
# clock net repair put on a long net (wire39327, buf_16) drove 16 leaf
# buffers; the tree's own split sees only the builder's clknet_ nets. Each
# such driver now feeds its loads through buffers of 8 or fewer, grouped
# from west to east.
set clock_fanout_limit 8
set fanout_splits 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    if {$inputs <= $clock_fanout_limit} continue
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set placed [lsort -integer -index 1 [lmap pin $loads {list $pin {*}[eco_xy $pin]}]]
    set count  [llength $placed]
    set groups [expr {($count + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $count / $groups}] \
            [expr {($group + 1) * $count / $groups - 1}]]
        eco_clock_buffer sg13g2_buf_16 [lmap member $members {lindex $member 0}] eco_clock_split_$fanout_splits
        incr fanout_splits
    }
    utl::info FLW 63 "[$net getName]: $count clock loads split into $groups groups of at most $clock_fanout_limit"
}

# ---------------------------------------------------------------------------
# Skew through the hierarchy
# ---------------------------------------------------------------------------

# Early leaves and tiles are padded until the window through the hierarchy
# holds clock_skew_target_ns (closure.tcl, where the final stage reads it
# too).
clock_window_pads 4 eco_clock_pad

# ---------------------------------------------------------------------------
# Slew, capacitance and fanout
# ---------------------------------------------------------------------------

# The routes that the edits change and the final stage's antenna diodes
# (252 on 115 nets in run 023) move the neighbours' coupling and the
# loads after this stage has judged them: run 023's sign-off found read
# word flops at 301 to 311 fF against 300 fF that this stage had left
# under the limit. Slew and capacitance are therefore repaired on the slow
# wires with 5% more capacitance, and timing on the extracted wires again.
# (The kit's limits differ from cell to cell, so that a tighter limit for
# the whole design, tried first, took buffers with limits over 300 fF for
# violators: 1,569 drivers sized in the first round.)
set electrical_wire_margin 1.05
scale_spef $build/objects/6_route_slow.spef $build/objects/6_route_margin_slow.spef $electrical_wire_margin
read_corner_spefs $build/objects/6_route_margin {slow}

# Slew and capacitance limits on extracted wires, by sizing first.
# In run 009, 226 pins were over the slew limit and 200 drivers over the
# capacitance limit at slow after this stage. The worst were bank SRAM
# data inputs behind a placement buf_4 or behind a buf_1 that this stage's
# repair_design had inserted (a buf_1 driving 0.29 pF over 820 um, 2.44 ns
# against 0.595 ns): the nets that an edit makes have no wire until they
# are routed, so repair_design took them for light loads. Sizing keeps
# each wire and its extracted parasitics, so the drivers of every pin over
# its limit take the next size up, round after round. On run 009's routed
# top three rounds left 24 of 426 slew and capacitance violations.
set drive_sizes {1 2 4 8 16}
# The driving pins of every pin over a limit
proc electrical_violators {report} {
    report_check_types -max_slew -max_capacitance -violators -corner slow > $report
    set drivers {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [eco_driver $pin]
            if {[llength $pin] != 1} continue
        }
        set name [get_full_name $pin]
        if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
    }
    close $file
    return $drivers
}
for {set round 0} {$round < $electrical_size_rounds} {incr round} {
    set resized 0
    foreach driver [electrical_violators $build/reports/7_eco_electrical_$round.rpt] {
        set cell [get_full_name [get_cells -of_objects [get_pins $driver]]]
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
    utl::info FLW 65 "electrical sizing round $round: $resized drivers sized up"
    if {$resized == 0} break
}

# Drivers still over a limit after sizing have no stronger size (the bank
# read pick gates are sg13g2_nand4_1, run 022: 50 slew pins up to
# 3.761 ns), or are tile outputs (run 023: bank addresses and enables of
# tiles 0 and 3 at up to 2.905 ns, 800 um from their pins). Each gets a
# buf_8 at its own output pin, outside the tile for a tile's pin, so that
# the short net to the buffer keeps the weak driver and the buffer drives
# the long wire.
# A driver of size 8 or 16 gains nothing from a buf_8 behind it, and is
# left to repair_design below.
set drive_buffers 0
foreach driver [electrical_violators $build/reports/7_eco_electrical_left.rpt] {
    set driver [get_pins $driver]
    if {[regexp {_(8|16)$} [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set net    [get_nets -of_objects $driver]
    set loads  [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    lassign [eco_xy $driver] x y
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set step [ord::microns_to_dbu 5.0]
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$drive_buffers -net_name eco_drive_net_$drive_buffers
    incr drive_buffers
}
utl::info FLW 69 "$drive_buffers drivers over a limit after sizing buffered at their outputs"

# What sizing leaves is buffered. The new nets have no wire yet, so the
# buffers are kept at buf_4 and up, and no delay cell stands in for one.
set_dont_use $eco_weak_buffers
repair_design
unset_dont_use $eco_weak_buffers
read_corner_spefs $build/objects/6_route {slow}

# Timing repair on extracted parasitics. Setup repair had left 0.094 ns of
# hold at the fast corner behind it, so hold is repaired last. Run 022's
# one setup miss at sign-off, out_ready to out_data[52] at -0.062 ns, read
# -0.001 ns here, and the final stage's diodes and routes move such paths
# by that much, so setup is repaired to a margin.
set eco_setup_margin_ns 0.1
repair_timing -setup -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns

# Hold repair puts one buffer ahead of every load that misses hold, with no
# regard to the fanout or capacitance limit (run 012: hold buffers driving
# up to 12 loads and 370 fF). Those are buffered again, which only adds
# delay on paths that were short, and hold is checked once more.
set_dont_use $eco_weak_buffers
repair_design
unset_dont_use $eco_weak_buffers
repair_timing -hold -hold_margin $hold_margin_ns
