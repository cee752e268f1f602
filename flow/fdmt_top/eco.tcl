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

# Slew and capacitance limits on extracted wires. Run 006 found the read
# word select of a bank pair driving 0.36 pF to a tile pin from a four-input
# NAND (6.4 ns of slew at slow, -1.2 ns of setup), which the repair of
# timing alone did not buffer.
repair_design

# Timing repair on extracted parasitics. Setup repair had left 0.094 ns of
# hold at the fast corner behind it, so hold is repaired last.
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
