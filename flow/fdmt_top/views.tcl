# ---------------------------------------------------------------------------
# views.tcl
# Hand-off abstract settings of the top
# ---------------------------------------------------------------------------

# The grid's TopMetal1 stripes become supply pin shapes beside the
# TopMetal2 pins, and the obstructions cover the whole die, since the top
# is checked with nothing above it.
set abstract_supply_layers {TopMetal1 TopMetal2}
set abstract_outline_blocked 1
