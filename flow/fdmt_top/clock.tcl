# ---------------------------------------------------------------------------
# clock.tcl
# Clock trunk, taps and local trees of the top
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
# Clock trunk
# ---------------------------------------------------------------------------

set clock_net  [[$block findBTerm clk] getNet]
set tap_buffer [lindex $cts_buffers end]

proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_xy $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc microns {xy} {
    return [lmap value $xy {ord::dbu_to_microns $value}]
}

proc input_pin {cell} {
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# insert_buffer takes the name as a prefix, so a new buffer is found as the
# driver of one of its loads.
proc driver_of {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Columns and pin channels are found from the macros. Each column spans
# its tile, and its pin channels lie between the facing SRAMs of a pair.
set tile_pins {}
set columns   {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "fdmt_tile" ? [$inst getName] : [continue]}}]] {
    set tile [$block findInst $inst]
    set box  [$tile getBBox]
    lappend tile_pins [get_pins $inst/clk]
    lappend columns [list [$box xMin] [$box xMax] [$box yMin]]
}

set channels {}
set spine_x  {}
set sram_top 0
foreach column $columns {
    lassign $column west east
    set lows   {}
    set highs  {}
    set right  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_sram} continue
        set box [$inst getBBox]
        if {[$box xMin] < $west || [$box xMin] >= $east} continue
        set right [expr {max($right, [$box xMax])}]
        set sram_top [expr {max($sram_top, [$box yMax])}]
        if {[regexp {g_word\W*0} [$inst getName]]} {
            lappend lows [$box yMax]
        } else {
            lappend highs [$box yMin]
        }
    }
    set centres {}
    foreach low [lsort -integer $lows] high [lsort -integer $highs] {
        lappend centres [expr {($low + $high) / 2}]
    }
    lappend channels [lsort -integer -decreasing $centres]
    lappend spine_x [expr {($right + $east) / 2}]
}

# Sinks of the port by region: each tile pin alone, the logic channel of
# each column (the ct SRAMs included) and each pin channel of its column.
set groups [dict create]
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
    if {[lsearch -exact $tile_pins $pin] >= 0} continue
    lassign [pin_xy $pin] x y
    set column 0
    foreach span $columns {
        if {$x >= [lindex $span 1]} { incr column }
    }
    set column [expr {min($column, [llength $columns] - 1)}]
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1" ? "gated" : "direct"}]
    if {$y > $sram_top} {
        dict lappend groups [list channel $column $kind] $pin
        continue
    }
    set nearest 0
    set best    ""
    set index   0
    foreach centre [lindex $channels $column] {
        set distance [expr {abs($y - $centre)}]
        if {$best eq "" || $distance < $best} {
            set best    $distance
            set nearest $index
        }
        incr index
    }
    dict lappend groups [list bank $column $nearest $kind] $pin
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Every region gets a tap buffer at its centroid, whose net is the root of
# its own local tree.
set taps [dict create]
set tap_count 0
dict for {group pins} $groups {
    set name clktap_[join $group _]
    insert_buffer -buffer_cell $tap_buffer -net [$clock_net getName] -load_pins $pins \
        -location [microns [centroid $pins]] -buffer_name $name -net_name ${name}_net
    dict set taps $group [driver_of [lindex $pins 0]]
    incr tap_count
}
foreach pin $tile_pins index {0 1 2 3} {
    set name clktap_tile_$index
    lassign [pin_xy $pin] x y
    insert_buffer -buffer_cell $tap_buffer -net [$clock_net getName] -load_pins [list $pin] \
        -location [microns [list $x [expr {$y - 10000}]]] -buffer_name $name -net_name ${name}_net
    dict set taps [list tile $index] [driver_of $pin]
    incr tap_count
}
utl::info FLW 65 "$tap_count clock taps"

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# A chain of buffers is built from its far end, each stage driving the loads
# assigned to it and the next stage.
proc chain {net name points loads} {
    global tap_buffer
    set next {}
    for {set stage [expr {[llength $points] - 1}]} {$stage >= 0} {incr stage -1} {
        set pins [concat [lindex $loads $stage] $next]
        if {![llength $pins]} continue
        insert_buffer -buffer_cell $tap_buffer -net $net -load_pins $pins \
            -location [microns [lindex $points $stage]] \
            -buffer_name ${name}_$stage -net_name ${name}_net_$stage
        set next [input_pin [driver_of [lindex $pins 0]]]
    }
    return $next
}

# Spines run south in the vertical channel of each column, one stage at
# each pin channel, whose tap they drive.
set spine_heads {}
foreach centres $channels x $spine_x column {0 1 2 3} {
    set points {}
    set loads  {}
    set index 0
    foreach centre $centres {
        lappend points [list $x $centre]
        set pins {}
        foreach kind {direct gated} {
            if {[dict exists $taps [list bank $column $index $kind]]} {
                lappend pins [input_pin [dict get $taps [list bank $column $index $kind]]]
            }
        }
        lappend loads $pins
        incr index
    }
    lappend spine_heads [chain [$clock_net getName] clkspine_$column $points $loads]
}

set port_box [[$block findBTerm clk] getBBox]
set port_x   [$port_box xMax]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# One trunk runs east along the logic channel with a stage at each column,
# which drives that column's tile tap, channel taps and spine, so that a
# tile and its column's own sinks share the clock path up to that stage
# and their derates cancel there. A first stage beside the port drives the
# trunk. The clock net repair below puts repeaters in every clock net over
# cts_max_wire_um, the trunk's segments among them. On run 021's placed
# top this trunk ended the window at 4.935 ns, and two trunks from the
# port with a stage every 600 um at 5.612 ns.
set stages {}
foreach span $columns column {0 1 2 3} {
    lassign $span west east
    set pins [list [input_pin [dict get $taps [list tile $column]]]]
    foreach kind {direct gated} {
        if {[dict exists $taps [list channel $column $kind]]} {
            lappend pins [input_pin [dict get $taps [list channel $column $kind]]]
        }
    }
    lappend pins [lindex $spine_heads $column]
    lappend stages [list [expr {($west + $east) / 2}] $pins]
}
set stages [lsort -integer -index 0 $stages]
set trunk_points [list [list [expr {$port_x + [ord::microns_to_dbu 50]}] $port_y]]
set trunk_loads  [list {}]
foreach stage $stages {
    lappend trunk_points [list [lindex $stage 0] $port_y]
    lappend trunk_loads  [lindex $stage 1]
}
chain [$clock_net getName] clktrunk $trunk_points $trunk_loads

# ---------------------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------------------

# Each region's tree is built from its tap alone, through its clock gates.
# The builder skips a net that touches a cell of its own buffer list, so
# the local trees leave out the taps' sg13g2_buf_16.
set local_buffers [lrange $cts_buffers 0 end-1]
set local_nets [lmap group [dict keys $groups] {
    get_full_name [get_nets -of_objects [get_pins -of_objects [dict get $taps $group] -filter "direction == output"]]}]
# Given its nets, the builder builds no tree below a clock gate, so the
# gates' output nets are listed too. Their names hold escaped brackets,
# which a Tcl list would brace, so the list is passed joined.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# The configuration clock has no trunk, so its tree is built from its port,
# and the root delay below goes above that tree's root buffer.
lappend local_nets [[[$block findBTerm $cfg_clock_port] getNet] getName]
clock_tree_synthesis \
    -clk_nets [join $local_nets " "] \
    -buf_list $local_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets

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
# Tap delays
# ---------------------------------------------------------------------------

# The tile's flops are clocked 1.955 to 2.279 ns after its clock pin at the
# slow corner (the tile's own insertion check), so a tile tap is judged by
# its pin's arrival plus that window. Delay cells are added in front of the
# taps until the midpoint of every region's arrivals meets the latest one.
set tile_insertion_ns   {1.955 2.279}
set tap_tolerance_ns    0.07
set tap_coarse_ns       0.65
set tap_delay_cell      sg13g2_dlygate4sd3_1
set tap_rounds_max      12

proc tap_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc tap_span {sinks offsets} {
    set arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    return [list [expr {[lindex $arrivals 0] + [lindex $offsets 0]}] \
                 [expr {[lindex $arrivals end] + [lindex $offsets end]}]]
}

proc output_net {cell} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# The gates of one region drive trees of different depth, so each gate is
# matched on its own at its clock pin.
set_propagated_clock [all_clocks]
set tap_sink_list [dict create]
set tap_pins      [dict create]
dict for {group cell} $taps {
    if {[lindex $group end] ne "gated"} {
        dict set tap_sink_list $group [tap_sinks [output_net $cell]]
        dict set tap_pins      $group [input_pin $cell]
        continue
    }
    set nets [list [output_net $cell]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set load [get_cells -of_objects $pin]
            set master [get_property $load ref_name]
            if {$master eq "sg13g2_slgcp_1"} {
                set gate [get_full_name $load]
                dict set tap_sink_list [list gate $gate] [tap_sinks [output_net $load]]
                dict set tap_pins      [list gate $gate] $pin
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend nets [output_net $load]
            }
        }
    }
}

# The builder can copy a tap and the clock gates behind it to split their
# load, and the copy of the tap then hangs on the trunk ahead of every
# stage that the taps share (run 040: a channel tap and four corner-turn
# entry gates, whose flops were clocked at 0.9 ns against 4.7 ns). Each
# copied gate is matched as a tap of its own.
foreach inst [$block getInsts] {
    if {![string match clone* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gate  [get_cells [$inst getName]]
    set group [list gate [get_full_name $gate]]
    if {[dict exists $tap_sink_list $group]} continue
    dict set tap_sink_list $group [tap_sinks [output_net $gate]]
    dict set tap_pins      $group [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    utl::info FLW 124 "[get_full_name $gate]: a copy made by the tree builder, matched as a tap of its own"
}

set padded 0
# Each round is legalized before it is measured. Matched on unlegalized
# cells, the late end of run 021's window moved 0.23 to 0.50 ns once the
# stage legalized the delay cells and the local trees.
for {set round 0} {$round < $tap_rounds_max} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set spans [dict create]
    dict for {group sinks} $tap_sink_list {
        set offsets [expr {[lindex $group 0] eq "tile" ? $tile_insertion_ns : {0 0}}]
        dict set spans $group [tap_span $sinks $offsets]
    }
    if {!$round} {
        set target [tcl::mathfunc::max {*}[lmap {group span} $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2}}]]
    }
    set low  [tcl::mathfunc::min {*}[lmap {group span} $spans {lindex $span 0}]]
    set high [tcl::mathfunc::max {*}[lmap {group span} $spans {lindex $span 1}]]
    utl::info FLW 66 [format "clock window %.3f to %.3f ns with %d tap delay cells" $low $high $padded]
    set added 0
    dict for {group span} $spans {
        set gap [expr {$target - ([lindex $span 0] + [lindex $span 1]) / 2}]
        if {$gap <= $tap_tolerance_ns} continue
        set pin  [dict get $tap_pins $group]
        set cell [expr {$gap > $tap_coarse_ns ? $tap_delay_cell : [lindex $cts_buffers 0]}]
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location [microns [pin_xy $pin]] \
            -buffer_name clkpad_$padded -net_name clkpad_net_$padded
        incr padded
        incr added
    }
    if {!$added} break
}
if {$round == $tap_rounds_max} {
    utl::warn FLW 68 "tap matching stopped after $tap_rounds_max rounds with $added delay cells added in the last"
}
foreach {group span} $spans {
    utl::info FLW 67 [format "tap %-22s %.3f to %.3f ns" [join $group _] {*}$span]
}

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

