# ---------------------------------------------------------------------------
# place.tcl
# Stage 4: placement, scan chains and electrical repair
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl

open_stage 3_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

scan_stitch_chains

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design

# A block hardened for a parent fixes a diode beside each of its own pins
# (diodes.tcl), before detailed placement moves the other cells off them.
if {[info exists own_pin_diodes] && $own_pin_diodes} {
    source flow/lib/diodes.tcl
    place_own_pin_diodes $own_pin_diode_skip
    global_connect
}

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

global_connect
check_supplies
check_macros
check_constrained

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
