# ---------------------------------------------------------------------------
# final_antennas.tcl
# Antenna repair of the nets that final sizing routed again
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/lib/antennas.tcl
source flow/fdmt_top/closure.tcl

# As in the final stage, the database is opened fresh, so that diodes are
# judged and routed on the detailed wires alone.
set ::clock_tree_built 1
open_stage 8_final

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set pass $::env(FINAL_PASS)
if {[check_antennas] == 0} {
    utl::info FLW 77 "pass $pass: no antenna violations after final sizing"
    exit
}
set route_args [list -output_drc $build/reports/8_antenna_${pass}_drc.rpt -verbose 1]
if {[info exists route_detail_rounds]} {
    lappend route_args -droute_end_iter $route_detail_rounds
} else {
    lappend route_args -droute_end_iter 20
}
file delete -force $build/reports/8_antenna_${pass}_drc.rpt
repair_routed_antennas 3 $fill_cells $route_args

# Violations that the router leaves, as in the final stage (last_shorts.tcl)
if {[file exists $build/reports/8_antenna_${pass}_drc.rpt]
        && [llength [read_route_violations $build/reports/8_antenna_${pass}_drc.rpt]] > 0} {
    remove_fillers
    repair_last_violations $build/reports/8_antenna_${pass}_drc.rpt 2 $route_args
    filler_placement $fill_cells
    global_connect
}
check_antennas -report_file $build/reports/8_antenna.rpt
save_final_stage 8_final_antennas_$pass
