# ---------------------------------------------------------------------------
# eco.tcl
# ECO edits of the routed top
# ---------------------------------------------------------------------------

# Slew and capacitance limits on extracted wires. Run 006 found the read
# word select of a bank pair driving 0.36 pF to a tile pin from a four-input
# NAND (6.4 ns of slew at slow, -1.2 ns of setup), which the repair of
# timing alone did not buffer.
repair_design

# Timing repair on extracted parasitics. Setup repair had left 0.094 ns of
# hold at the fast corner behind it, so hold is repaired last.
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
