# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed tile
# ---------------------------------------------------------------------------

# Timing repair on extracted parasitics, hold at the fast corner first
repair_timing -hold -hold_margin $hold_margin_ns
repair_timing -setup -setup_margin $setup_margin_ns
