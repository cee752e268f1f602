# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed tile
# ---------------------------------------------------------------------------

# Clock pins: sign-off allows 150 ps of slew at a clock pin at typical,
# about 225 ps at slow. A tree buffer whose farthest clock pin reads over
# 200 ps at slow on extracted wires is made one size larger (run 004: one
# leaf of 540 um read 214 ps at slow and 158 ps at typical).
set clock_pin_slew_ns 0.200
set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach cell [get_cells clkbuf_*] {
    set master [get_property $cell ref_name]
    if {![dict exists $larger $master]} continue
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_pin_slew_ns} {
        replace_cell [get_full_name $cell] [dict get $larger $master]
        incr resized
    }
}
utl::info FLW 81 "$resized clock tree buffers made larger for clock-pin slew"

# Slew and capacitance limits on extracted wires (run 004: five clock gate
# enables driven by four-input gates read up to 3.6 ns at slow)
repair_design

# Timing repair on extracted parasitics, hold at the fast corner first
repair_timing -hold -hold_margin $hold_margin_ns
# A small margin, since the ECO is the last repair
repair_timing -setup -setup_margin [expr {$setup_margin_ns + 0.03}]
