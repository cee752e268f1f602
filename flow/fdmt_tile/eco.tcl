# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed tile
# ---------------------------------------------------------------------------

# Timing repair on extracted parasitics, hold at the fast corner first
repair_timing -hold -hold_margin $hold_margin_ns
# A small margin, since the ECO is the last repair
repair_timing -setup -setup_margin [expr {$setup_margin_ns + 0.03}]
