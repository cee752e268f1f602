# ---------------------------------------------------------------------------
# final.tcl
# Stage 8: final database, DEF and netlists
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/lib/antennas.tcl
source flow/lib/last_shorts.tcl

set ::clock_tree_built 1
open_stage 7_eco

# ---------------------------------------------------------------------------
# Antennas on the detailed wires
# ---------------------------------------------------------------------------

# In a session that has routed globally, repair_antennas routes its diodes
# with the global router, and the detailed router then refuses the
# congested guides (DRT-0352). This session opens the routed database
# fresh, so diodes are judged and routed on the detailed wires alone.
set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set route_args [list -output_drc $build/reports/8_antenna_drc.rpt -verbose 1]
if {[info exists route_detail_rounds]} {
    lappend route_args -droute_end_iter $route_detail_rounds
} else {
    lappend route_args -droute_end_iter 20
}
file delete -force $build/reports/8_antenna_drc.rpt
repair_routed_antennas 3 $fill_cells $route_args

# Violations that the router leaves in the antenna rounds, if any routed:
# the cells at them are moved a little and their nets routed again
# (last_shorts.tcl), with the fillers out of the way.
if {[file exists $build/reports/8_antenna_drc.rpt]
        && [llength [read_route_violations $build/reports/8_antenna_drc.rpt]] > 0} {
    remove_fillers
    repair_last_violations $build/reports/8_antenna_drc.rpt 2 $route_args
    filler_placement $fill_cells
    global_connect
}
check_antennas -report_file $build/reports/8_antenna.rpt

# ---------------------------------------------------------------------------
# Final database, DEF and netlists
# ---------------------------------------------------------------------------

check_placement -verbose
check_supplies
check_macros

write_def $build/8_final.def
write_verilog $build/8_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/8_final_power.v

save_stage 8_final

write_corner_spefs $build/objects/8_final {slow fast}
read_corner_spefs $build/objects/8_final {slow fast}
report_stage 8_final
