# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed tile
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# Sign-off found a clock gate's enable net with a 3.6 ns slew at the slow
# corner after routing, which placement-based repair had not seen.
repair_design

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# A leaf buffer whose flops see more than 0.2 ns of clock slew at the slow
# corner is upsized, since sign-off holds clock pins to 150 ps at typical.
set clock_leaf_slew_ns 0.2
set upsized 0
foreach net [get_nets -hierarchical clknet_*] {
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ne $cts_leaf_buffer} continue
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $clock_leaf_slew_ns} {
        replace_cell $cell $cts_tree_buffer
        incr upsized
    }
}
utl::info FLW 61 "$upsized clock leaf buffers upsized"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal rules, and read the bank read path 0.25 ns worse, so setup
# is repaired with that margin.
set eco_setup_margin_ns 0.3
repair_timing -hold -hold_margin $hold_margin_ns
repair_timing -setup -setup_margin $eco_setup_margin_ns
