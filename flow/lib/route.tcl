# ---------------------------------------------------------------------------
# route.tcl
# Stage 6: global and detailed routing
# ---------------------------------------------------------------------------

source flow/lib/common.tcl

set ::clock_tree_built 1
open_stage 5_cts

set_dont_use $dont_use_cells

# The time of each step goes into the log, since a large block's global
# routing, repair and antenna steps take from minutes to hours.
proc log_step {what} {
    utl::info FLW 76 "[clock format [clock seconds] -format %H:%M:%S] $what"
}

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# A block may route its clock nets without the tree's wider rules.
if {[info exists route_clock_rules] && !$route_clock_rules} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}

if {[llength $partition_masters]} {
    source flow/lib/diodes.tcl
    protect_partition_pins $partition_masters
    global_connect
    detailed_placement
}

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
log_step "global routing"
if {$route_congestion_rounds > 0} {
    global_route -congestion_report_file $build/reports/6_congestion.rpt -verbose \
        -congestion_iterations $route_congestion_rounds -allow_congestion
} else {
    global_route -congestion_report_file $build/reports/6_congestion.rpt -verbose
}

estimate_parasitics -global_routing
if {[info exists route_repair_design] && $route_repair_design} {
    log_step "slew and capacitance repair"
    repair_design
}
log_step "setup repair"
repair_timing -setup -setup_margin $setup_margin_ns
log_step "hold repair"
repair_timing -hold -hold_margin $hold_margin_ns
# A block that allows congestion lets the incremental route keep it too,
# or the dirty nets are rerouted for an hour against the same overflow.
set incremental_congestion {}
if {$route_congestion_rounds > 0} {
    set incremental_congestion -allow_congestion
}
log_step "incremental global routing"
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_congestion

# Antenna diodes come last, since every repair above reroutes nets. Each
# iteration routes the changed nets again, and without the congestion
# allowance each such route ran its full rip-up rounds against the
# remaining overflow.
log_step "antenna repair"
repair_antennas -iterations 5 {*}$incremental_congestion
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

# A floorplan study judges a floorplan at global routing and stops here,
# with the globally routed database beside the stages.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    save_stage 6_global_route
    if {[file exists $block_dir/study.tcl]} {
        source $block_dir/study.tcl
    }
    exit
}

# ---------------------------------------------------------------------------
# Fill and detailed routing
# ---------------------------------------------------------------------------

log_step "fill"
filler_placement $fill_cells
global_connect

set detail_rounds {}
if {[info exists route_detail_rounds]} {
    set detail_rounds [list -droute_end_iter $route_detail_rounds]
}
log_step "detailed routing"
detailed_route \
    -output_drc $build/reports/6_route_drc.rpt \
    -verbose 1 {*}$detail_rounds

log_step "antenna check"
check_antennas -report_file $build/reports/6_antenna.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_supplies
estimate_parasitics -global_routing
report_stage 6_route

save_stage 6_route
