# ---------------------------------------------------------------------------
# clock.tcl
# Clock trees of the top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Shared ties on flop pins
# ---------------------------------------------------------------------------

# Every flop without a reset ties RESET_B high, and the tie repair gives
# each its own tie (run 012: 5,852). With the flops placed, the ties in
# one 40 um square share a tie, at most the kit's fanout of 8.
set tie_fanout 8
set tie_square [ord::microns_to_dbu 40.0]
set block      [ord::get_db_block]
set ties_before 0
set ties_after  0
foreach tie_cell [list $tie_low_cell $tie_high_cell] {
    lassign $tie_cell tie_master tie_port
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $tie_port]]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        dict lappend squares "[expr {$x / $tie_square}] [expr {$y / $tie_square}]" [list $inst $load]
    }
    dict for {square entries} $squares {
        set shared 0
        foreach entry $entries {
            lassign $entry inst load
            incr ties_before
            if {$shared > 0 && $shared < $tie_fanout} {
                set old_net [$load getNet]
                $load disconnect
                $load connect $tie_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old_net
                incr shared
            } else {
                set tie_net [[$inst findITerm $tie_port] getNet]
                set shared 1
                incr ties_after
            }
        }
    }
}
utl::info FLW 46 "flop pins share $ties_after ties instead of $ties_before"

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The tiles' clock pins are macro sinks whose own insertion delay comes
# from their timing models, so the tree reaches them ahead of the SRAMs and
# the top's flops by about the tiles' insertion. The kit's fanout limit of 8
# binds the tree too.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels \
    -repair_clock_nets

# The builder wires a sink that forms a cluster of its own straight to its
# branch buffer (run 008: 1,012 um to a block control flop, 575 ps of slew
# at typical), so long clock wires are buffered again.
repair_clock_nets -max_wire_length $cts_max_wire_um

# Clock buffers over the fanout limit
#
# The builder does not cluster a net of 200 sinks or fewer, so the root of
# each gated bank read clock and collector entry clock drove 16 leaf
# buffers (run 008: 68 roots over the kit's limit of 8). A buffer every
# 300 um of branch fixed that but clocked the tiles 0.6 ns later. Each
# such root instead drives its loads through buffers of 8 or fewer,
# grouped from west to east.
set split 0
foreach net [get_nets -hierarchical clknet_*] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set count [llength $loads]
    if {$count <= $cts_fanout_limit} continue

    set placed {}
    foreach pin $loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]

    set groups [expr {($count + $cts_fanout_limit - 1) / $cts_fanout_limit}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $count / $groups}] \
            [expr {($group + 1) * $count / $groups - 1}]]
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set x [ord::dbu_to_microns [expr {$x / [llength $members]}]]
        set y [ord::dbu_to_microns [expr {$y / [llength $members]}]]
        insert_buffer -buffer_cell [lindex $cts_buffers end] -net [get_full_name $net] \
            -load_pins [lmap member $members {lindex $member 0}] -location [list $x $y] \
            -buffer_name clksplit_$split -net_name clksplit_net_$split
        incr split
    }
}
utl::info FLW 63 "$split clock buffers split roots over a fanout of $cts_fanout_limit"

# ---------------------------------------------------------------------------
# Configuration clock delay
# ---------------------------------------------------------------------------

# In shift mode both clocks run in phase from the tester, so the scan
# chains and the register port's crossings are timed from cfg_clk to clk
# and back. The configuration tree alone clocks its 87 flops about 0.9 ns
# after the port and the top's own flops about 5 ns after it (run 009: 85
# shift-mode hold misses, worst -3.19 ns at slow from a cfg_clk flop into
# a clk flop). Delay cells at the cfg_clk root bring its flops to within
# a quarter of a nanosecond of the median clk flop, so neither direction
# starts its path much later than it is captured. In func mode the
# crossings are timed without clock latency, and each port budget counts
# from the mean arrival at its own registers, so the delay costs nothing
# there.
set_propagated_clock [all_clocks]
proc own_clock_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] \
                     -filter "direction==input && is_clock"] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            lappend arrivals $arrival
        }
    }
    return [lsort -real $arrivals]
}
proc median {values} {
    return [lindex $values [expr {[llength $values] / 2}]]
}

set cfg_port   [[ord::get_db_block] findBTerm $cfg_clock_port]
set cfg_box    [$cfg_port getBBox]
set cfg_x      [ord::dbu_to_microns [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2 + 10000}]]
set cfg_y      [ord::dbu_to_microns [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2}]]
estimate_parasitics -placement
set cfg_target [median [own_clock_arrivals clk]]
for {set stage 0} {$stage < $cfg_delay_stages_max} {incr stage} {
    estimate_parasitics -placement
    set gap [expr {$cfg_target - [median [own_clock_arrivals cfg_clk]]}]
    utl::info FLW 64 [format "cfg_clk flops %.3f ns before the median clk flop with %d delay cells" $gap $stage]
    if {$gap <= $cfg_delay_tolerance_ns} break
    set cell [expr {$gap > $cfg_delay_coarse_ns ? $cfg_delay_cell : [lindex $cts_buffers 0]}]
    insert_buffer -buffer_cell $cell -net [get_nets [[$cfg_port getNet] getName]] \
        -location [list $cfg_x $cfg_y] -buffer_name cfg_clock_delay$stage
}
