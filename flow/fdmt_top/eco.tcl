# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed top
# ---------------------------------------------------------------------------

# Clock pins are held to 150 ps of slew at typical. Run 009 left 11 over
# it (552.7 ps at worst), all on sinks far from a buf_16, which clock.tcl
# now buffers; its estimate after the tree left one clock pin over 150 ps
# at slow (191 ps). A leaf of buf_4 or buf_8 whose sinks exceed
# clock_leaf_slew_ns at slow on the extracted wires takes the next size
# up, in place.
set clock_leaf_slew_ns 0.15
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] \
                 -filter "direction == input && is_clock"] {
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
proc electrical_violators {report} {
    report_check_types -max_slew -max_capacitance -violators -corner slow > $report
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
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $drivers $cell] < 0} { lappend drivers $cell }
    }
    close $file
    return $drivers
}
for {set round 0} {$round < $electrical_size_rounds} {incr round} {
    set resized 0
    foreach cell [electrical_violators $build/reports/7_eco_electrical_$round.rpt] {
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
# 3.761 ns). Each gets a buf_8 at its own output, so that the short net to
# the buffer keeps the weak gate and the buffer drives the long wire.
set drive_buffers 0
foreach cell [electrical_violators $build/reports/7_eco_electrical_left.rpt] {
    set driver [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set net   [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
        -location [list $x $y] -buffer_name eco_drive_$drive_buffers -net_name eco_drive_net_$drive_buffers
    incr drive_buffers
}
utl::info FLW 69 "$drive_buffers drivers over a limit after sizing buffered at their outputs"

# What sizing leaves is buffered. The new nets have no wire yet, so the
# buffers are kept at buf_4 and up, and no delay cell stands in for one.
set_dont_use $eco_weak_buffers
repair_design
unset_dont_use $eco_weak_buffers

# Timing repair on extracted parasitics. Setup repair had left 0.094 ns of
# hold at the fast corner behind it, so hold is repaired last.
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns

# Hold repair puts one buffer ahead of every load that misses hold, with no
# regard to the fanout or capacitance limit (run 012: hold buffers driving
# up to 12 loads and 370 fF). Those are buffered again, which only adds
# delay on paths that were short, and hold is checked once more.
set_dont_use $eco_weak_buffers
repair_design
unset_dont_use $eco_weak_buffers
repair_timing -hold -hold_margin $hold_margin_ns
