# ---------------------------------------------------------------------------
# study.tcl
# Floorplan figures of the top at global routing
# ---------------------------------------------------------------------------

# Sourced by the routing stage when it stops after global routing, or run
# alone on a saved 6_global_route.odb, which routes it again.
if {![info exists build]} {
    source flow/lib/common.tcl
    set ::clock_tree_built 1
    open_stage 6_global_route
    set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose -congestion_iterations $route_congestion_rounds -allow_congestion
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]

# Guides and macro outlines
write_guides $build/objects/6_global_route.guide
set handle [open $build/objects/6_global_route.outline w]
set die [$block getDieArea]
puts $handle "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $handle

# Worst paths of each bank group, with the global route length of each net
set report $build/reports/6_study.rpt
set handle [open $report w]
puts $handle [format "%-28s %10.0f um" "die width"  [ord::dbu_to_microns [$die dx]]]
puts $handle [format "%-28s %10.0f um" "die height" [ord::dbu_to_microns [$die dy]]]
puts $handle [format "%-28s %10.3f mm2" "die area" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] / 1e6}]]
puts $handle [format "%-28s %10.3f ns" "setup wns slow" [worst_slack -corner slow -max]]
puts $handle [format "%-28s %10.3f ns" "hold wns fast" [worst_slack -corner fast -min]]
puts $handle [format "%-28s %10.1f %%" "utilization" [expr {100 * [utilization]}]]
close $handle

set groups [list \
    "bank read"        [list -from [get_cells *read_word*] -to [get_pins u_tile*/bank_rdata_*]] \
    "bank address"     [list -through [get_pins u_tile*/bank_addr_o*]] \
    "bank write data"  [list -to [get_pins *u_sram.u_macro/A_DIN*]] \
    "corner-turn read" [list -to [get_pins u_tile*/ct_rdata_*]] \
    "register read"    [list -to [get_cells response*]]]
foreach {title arguments} $groups {
    set ends [find_timing_paths {*}$arguments -corner slow -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        utl::warn FLW 130 "no $title path found"
        continue
    }
    set path [[lindex $ends 0] path]
    set nets {}
    foreach pin [$path pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    set handle [open $report a]
    puts $handle [format "\n%s: slack %.3f ns" $title [[lindex $ends 0] slack]]
    close $handle
    report_checks {*}$arguments -corner slow -path_delay max -fields {cap slew fanout} -digits 3 >> $report
    utl::teeStringBegin
    report_wire_length -net $nets -global_route
    set lengths [utl::teeStringEnd]
    set handle [open $report a]
    puts $handle $lengths
    close $handle
}
