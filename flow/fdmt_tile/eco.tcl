# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed tile
# ---------------------------------------------------------------------------

# Slew limits on extracted wires. Run 007 left five corner-turn reader
# clock gate enables driven over about 0.6 mm by four-input NORs (up to
# 3.6 ns of slew at slow, against 2.5 ns). Their drivers are sized up
# in place. repair_design buffered them instead, and its new nets had no
# wire until they were routed, so the setup repair after it missed a
# 0.24 pF fanout buffer net (-0.733 ns after routing).
set slew_target_ns 2.0
set drive_sizes    {1 2 4 8 16}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[get_property $pin slew_max] <= $slew_target_ns} continue
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
    foreach bigger [lrange $drive_sizes [expr {[lsearch -exact $drive_sizes $size] + 1}] end] {
        set usable [llength [get_lib_cells -quiet */$family$bigger]]
        foreach pattern $dont_use_cells {
            if {[string match $pattern $family$bigger]} { set usable 0 }
        }
        if {$usable} {
            utl::info FLW 62 "[get_full_name $cell]: $master to $family$bigger,\
                slew [format %.3f [get_property $pin slew_max]] ns at slow"
            replace_cell [get_full_name $cell] $family$bigger
            break
        }
    }
}

# Clock pins are held to 150 ps of slew at typical. The clock tree builder
# gave one leaf of the bank write data flops a sink 540 um from its buf_8
# (214 ps at slow, 158 ps at typical in run 007). A buf_16 there gives
# 162 ps at slow. Each clock buffer whose sinks exceed clock_leaf_slew_ns
# at slow takes the next size up.
set clock_leaf_slew_ns 0.16
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach net [get_nets -hierarchical clknet_*] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set size [lsearch -exact $clock_buffer_sizes $master]
    if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1} continue
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst > $clock_leaf_slew_ns} {
        set bigger [lindex $clock_buffer_sizes [expr {$size + 1}]]
        utl::info FLW 61 "[get_full_name $cell]: $master to $bigger, sink slew [format %.3f $worst] ns at slow"
        replace_cell [get_full_name $cell] $bigger
    }
}

# Timing repair on extracted parasitics, hold at the fast corner first.
# Setup is repaired by sizing alone, since a net that the ECO makes has no
# wire until it is routed. Sign-off read run 007's bank read paths
# 0.057 ns worse than this stage did on the same corners, after the final
# stage's antenna diodes and wires, so setup is repaired with that much
# more margin.
repair_timing -hold -hold_margin $hold_margin_ns
repair_timing -setup -setup_margin [expr {$setup_margin_ns + 0.1}] \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
