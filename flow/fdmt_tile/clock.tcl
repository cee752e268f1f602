# ---------------------------------------------------------------------------
# clock.tcl
# Clock tree of the tile
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks and the trunk is buffered at a fixed distance.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_leaf_buffer \
    -apply_ndr root_only \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------

# The top balances its tree against a tile insertion of 1.8 to 2.4 ns at
# the slow corner. The tree alone comes close to the lower bound, so
# buffers are added at the root until the earliest flop is clocked at least
# clock_min_insertion_ns after the clock pin.
set_propagated_clock [all_clocks]
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input && is_clock"]
set root_port  [[ord::get_db_block] findBTerm clk]
set root_pin   [$root_port getBBox]
set root_x     [ord::dbu_to_microns [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]]
set root_y     [ord::dbu_to_microns [expr {[$root_pin yMax] + 10000}]]

for {set stage 0} {$stage < $clock_root_stages_max} {incr stage} {
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    utl::info FLW 30 [format "earliest flop clock arrival %.3f ns with %d root buffers" $earliest $stage]
    if {$earliest >= $clock_min_insertion_ns} break
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [[$root_port getNet] getName]] \
        -location [list $root_x $root_y] -buffer_name clock_root_delay$stage
}
