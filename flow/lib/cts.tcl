# ---------------------------------------------------------------------------
# cts.tcl
# Stage 5: clock tree and timing repair
# ---------------------------------------------------------------------------

source flow/lib/common.tcl

open_stage 4_place

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

source $block_dir/clock.tcl

detailed_placement

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_clock_skew -setup -corner slow > $build/reports/5_cts_skew.rpt
report_stage 5_cts

save_stage 5_cts
