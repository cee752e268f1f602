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

# Bank read input buffers. The port buffers are sg13g2_buf_1 and drive the
# aligner's select gates up to 0.1 pF away (0.59 ns and 0.68 ns of slew at
# slow on bank_rdata_a_i[6] in run 012). The setup repair below stopped at
# its margin before reaching them, and sign-off read -0.022 ns there. Each
# bank read input buffer over input_slew_ns at slow takes buf_4.
set input_slew_ns 0.25
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match bank_rdata_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set cell   [[$iterm getInst] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set slew [get_property [get_pins $cell/X] slew_max]
        if {$slew <= $input_slew_ns} continue
        utl::info FLW 63 "$cell: $master to sg13g2_buf_4, slew [format %.3f $slew] ns at slow"
        replace_cell $cell sg13g2_buf_4
    }
}

# Timing repair on extracted parasitics, hold at the fast corner first.
# Setup is repaired by sizing alone, since a net that the ECO makes has no
# wire until it is routed. Sign-off read run 007's bank read paths
# 0.057 ns worse than this stage did on the same corners, after the final
# stage's antenna diodes and wires. In run 012 the same paths lost 0.067 ns
# more when the resized cells were routed again and 0.058 ns in the final
# stage, so setup is repaired to 0.3 ns.
repair_timing -hold -hold_margin $hold_margin_ns
repair_timing -setup -setup_margin [expr {$setup_margin_ns + 0.3}] \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
