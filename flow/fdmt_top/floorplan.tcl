# ---------------------------------------------------------------------------
# floorplan.tcl
# Top outline, tiles, SRAM columns and pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ---------------------------------------------------------------------------
# Macros and their sizes
# ---------------------------------------------------------------------------

# Instances of one master, each with the indices that its hierarchical name
# holds, in the order of the patterns given.
proc instances_of {master patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set indices {}
        foreach pattern $patterns {
            if {![regexp $pattern [$inst getName] -> index]} {
                utl::error FLW 41 "[$inst getName] has no index for $pattern"
            }
            lappend indices $index
        }
        lappend found [list $inst {*}$indices]
    }
    return $found
}

set tiles   [instances_of fdmt_tile {{^u_tile(\d)$}}]
set corners [instances_of $corner_sram {{g_column\\?\[(\d)\\?\]}}]
set banks   [instances_of $bank_sram {
    {g_column\\?\[(\d)\\?\]} {g_stream\\?\[(\d)\\?\]} {g_pair\\?\[(\d)\\?\]} {g_word\\?\[(\d)\\?\]}}]
if {[llength $tiles] != 4 || [llength $corners] != 4 || [llength $banks] != 32} {
    utl::error FLW 42 "expected 4 tiles, 4 corner turns and 32 bank SRAMs, found [llength $tiles], [llength $corners] and [llength $banks]"
}

set tile_width    [microns [[$db findMaster fdmt_tile] getWidth]]
set tile_height   [microns [[$db findMaster fdmt_tile] getHeight]]
set corner_height [microns [[$db findMaster $corner_sram] getHeight]]
set bank_width    [microns [[$db findMaster $bank_sram] getWidth]]
set bank_height   [microns [[$db findMaster $bank_sram] getHeight]]

# Each slot's pin channel has a height of its own, the first under the
# corner turn being the tallest (setup.tcl).
proc pair_height {slot} {
    global bank_height pin_channel_um
    return [expr {2 * $bank_height + [lindex $pin_channel_um $slot]}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set site_width 0.48
set row_height 3.78

# The logic channel under the tiles holds the top's logic except the bank
# read registers and the ties, which sit in the pin channels beside their
# SRAMs. Its height comes from that area at a low density, since every bus
# between a tile and its column also crosses it.
set tie_masters [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
set channel_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $tie_masters} continue
    if {[string match *u_bank_feeder* [$inst getName]]} continue
    set channel_cell_area [expr {$channel_cell_area + [master_area $master]}]
}
# A fixed height, sized from the buses that cross the channel, replaces
# the estimate from its cells.
if {[info exists logic_channel_um]} {
    set logic_channel $logic_channel_um
} else {
    set logic_channel [expr {max($logic_channel_min_um, $channel_cell_area / (4 * $tile_width * $logic_channel_density))}]
}

# The tiles block TopMetal1, so the TopMetal2 straps over them would form a
# grid of their own. A strip beside each outer tile, one TopMetal1 strap
# pitch wide, carries a strap of either net that joins them to the rest.
set side_strip [expr {[dict get $pdn_straps TopMetal1 pitch] + [dict get $pdn_straps TopMetal1 width]}]
set side_strip [expr {ceil($side_strip / $site_width) * $site_width}]
set core_width [expr {4 * $tile_width + 2 * $side_strip}]

# The stack under each tile, north to south: logic channel, corner turn and
# four bank pairs. The bottom halo ends the core.
set stack_height [expr {$tile_height + $logic_channel + $corner_height
                        + 4 * $back_gap_um + [pair_height 0] + [pair_height 1]
                        + [pair_height 2] + [pair_height 3] + $macro_halo_um}]
set stack_height [expr {ceil($stack_height / $row_height) * $row_height}]

# The margins and the stack are whole sites and rows, so that the core
# keeps its size.
set margin_x   [expr {ceil($die_margin_x_um / $site_width) * $site_width}]
set margin_y   [expr {ceil($die_margin_y_um / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$stack_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_routing_tracks

# The core snaps to whole rows and sites, so the stack is placed from the
# core's own corner.
set core       [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top   [microns [$core yMax]]
if {$core_right < $core_left + $core_width} {
    utl::error FLW 43 "the core is narrower than four tiles and their side strips"
}
set tiles_left [expr {$core_left + $side_strip}]

utl::info FLW 44 [format "top outline %.2f x %.2f um, logic channel %.1f um for %.0f um2 of cells" \
    $die_width $die_height $logic_channel $channel_cell_area]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc place_macro_at {inst x y orient} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set x [expr {round([ord::microns_to_dbu $x] / double($grid)) * $grid}]
    set y [expr {round([ord::microns_to_dbu $y] / double($grid)) * $grid}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# The SRAMs of a column sit at its west side, with one vertical channel
# for the buses on the east, or in its middle, with a channel on either
# side (macro_columns).
set corner_width [microns [[$db findMaster $corner_sram] getWidth]]
proc macro_x {column width} {
    global tiles_left tile_width macro_halo_um macro_columns site_width
    set left [expr {$tiles_left + $column * $tile_width}]
    if {$macro_columns eq "centre"} {
        return [expr {$left + round(($tile_width - $width) / 2 / $site_width) * $site_width}]
    }
    return [expr {$left + $macro_halo_um}]
}

# Tiles abutted along the north edge, tile 0 at the west, all upright, so
# that each tile's east chain pins meet its neighbour's west pins.
set tile_y [expr {$core_top - $tile_height}]
foreach entry $tiles {
    lassign $entry inst column
    place_macro_at $inst [expr {$tiles_left + $column * $tile_width}] $tile_y R0
}

# Corner turns under the logic channel, flipped so that their pins face
# north into it.
set corner_top [expr {$tile_y - $logic_channel}]
foreach entry $corners {
    lassign $entry inst column
    place_macro_at $inst [macro_x $column $corner_width] \
        [expr {$corner_top - $corner_height}] MX
}

# Each stream pair's two words face each other across a pin channel, where
# they share address and strobes: word 1 upright with its pins down, word 0
# flipped below it with its pins up. Slot 2m + p counts south from the
# corner turn. The SRAMs sit at the west side of the column and leave a
# vertical channel on the east for buses A and B, the write data and the
# addresses.
proc pair_top {slot} {
    global corner_top corner_height back_gap_um
    set top [expr {$corner_top - $corner_height - $back_gap_um}]
    for {set above 0} {$above < $slot} {incr above} {
        set top [expr {$top - [pair_height $above] - $back_gap_um}]
    }
    return $top
}
foreach entry $banks {
    lassign $entry inst column stream pair word
    set x   [macro_x $column $bank_width]
    set slot [expr {2 * $stream + $pair}]
    set top  [pair_top $slot]
    if {$word == 1} {
        place_macro_at $inst $x [expr {$top - $bank_height}] R0
    } else {
        place_macro_at $inst $x [expr {$top - [pair_height $slot]}] MX
    }
}

# ---------------------------------------------------------------------------
# Shared ties on macro pins
# ---------------------------------------------------------------------------

# The tie repair gives every constant pin a tie of its own, 7,500 of them
# on the SRAMs' mask and BIST pins (run 012: 13,440 ties, 11.5% of the
# cell area). Now that the macros are placed, neighbouring pins of one
# macro share a tie, at most the kit's fanout of 8 within 40 um.
set tie_fanout  8
set tie_span    [ord::microns_to_dbu 40.0]
set ties_before 0
set ties_after  0
foreach tie_cell [list $tie_low_cell $tie_high_cell] {
    lassign $tie_cell tie_master tie_port
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $tie_port]]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![[[$load getInst] getMaster] isBlock]} continue
        set box [$load getBBox]
        dict lappend pins [[$load getInst] getName] [list [$box xMin] [$box yMin] $inst $load]
    }
    dict for {macro entries} $pins {
        set shared 0
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
            lassign $entry x y inst load
            incr ties_before
            if {$shared > 0 && $shared < $tie_fanout && $x - $first_x <= $tie_span && abs($y - $first_y) <= $tie_span} {
                set old_net [$load getNet]
                $load disconnect
                $load connect $tie_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old_net
                incr shared
            } else {
                set tie_net [[$inst findITerm $tie_port] getNet]
                set first_x $x
                set first_y $y
                set shared 1
                incr ties_after
            }
        }
    }
}
utl::info FLW 45 "macro pins share $ties_after ties instead of $ties_before"

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Standard cells stay clear of each macro's halo.
set halo [ord::microns_to_dbu $macro_halo_um]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# The vertical channels are kept for routing beside each bank SRAM, and
# open beside the pin channels, where the read registers, the bank mux and
# the bus buffers sit next to their SRAMs. A partial blockage would be
# simpler, but the global placer diverged with one.
if {![info exists open_strip_slots]} {
    set open_strip_slots {}
}
foreach entry $banks {
    lassign $entry inst column stream pair
    if {[expr {2 * $stream + $pair}] in $open_strip_slots} continue
    set box          [$inst getBBox]
    set column_left  [ord::microns_to_dbu [expr {$tiles_left + $column * $tile_width}]]
    set column_right [ord::microns_to_dbu [expr {$tiles_left + ($column + 1) * $tile_width}]]
    foreach {left right} [list $column_left [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] $column_right] {
        if {$right > $left} {
            odb::dbBlockage_create $block $left [expr {[$box yMin] - $halo}] $right [expr {[$box yMax] + $halo}]
        }
    }
}

# The SRAMs' own obstructions leave gaps on Metal2 and Metal4, which the
# global router would take for capacity. Both layers are blocked over each
# SRAM, apart from a strip along its pin edge, so that north-south signals
# keep to the vertical channels.
set pin_edge [ord::microns_to_dbu 2.0]
foreach entry [concat $corners $banks] {
    set inst [lindex $entry 0]
    set box  [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set low  [$box yMin]
        set high [expr {[$box yMax] - $pin_edge}]
    } else {
        set low  [expr {[$box yMin] + $pin_edge}]
        set high [$box yMax]
    }
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] $low [$box xMax] $high
    }
}

# ---------------------------------------------------------------------------
# Reset release stages
# ---------------------------------------------------------------------------

# Each column's release stage is fixed in the logic channel under its
# tile's rst_n pin, at the head of the column's feeder. Left free, the
# placer keeps all five stages beside the synchronizer and each stage's
# reset net still crosses the die.
set release_drop_um 20.0
set release_stages  0
foreach inst [$block getInsts] {
    if {![regexp {g_column\\?\[(\d)\\?\]\.u_reset_release\.stage} [$inst getName] -> column]} continue
    if {![is_scan_flop $inst]} continue
    set tile [lindex [lsearch -inline -index 1 $tiles $column] 0]
    set pin  [[$tile findITerm rst_n] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y    [ord::microns_to_dbu [expr {$tile_y - $release_drop_um}]]
    set row  {}
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq {}} {
        utl::error FLW 45 "no row under u_tile$column/rst_n for [$inst getName]"
    }
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$row_x + (($x - $row_x) / $site) * $site}] $row_y
    $inst setPlacementStatus FIRM
    incr release_stages
    utl::info FLW 46 [format "%s at %.2f %.2f um" [$inst getName] \
        [microns [lindex [$inst getOrigin] 0]] [microns [lindex [$inst getOrigin] 1]]]
}
if {$release_stages != 4} {
    utl::error FLW 47 "expected 4 column reset release stages, found $release_stages"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Chains 0 to 3 enter and leave at the height of the tiles' own scan pins.
proc tile_pin_y {instance pin} {
    set box [[[[ord::get_db_block] findInst $instance] findITerm $pin] getBBox]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach chain {0 1 2 3} {
    place_pin_row west Metal3 "scan_in\[$chain\]" [tile_pin_y u_tile0 "scan_in\[$chain\]"] 0
    place_pin_row east Metal3 "scan_out\[$chain\]" [tile_pin_y u_tile3 "scan_out\[$chain\]"] 0
}

# The flow stitches chains 4 to 7 in bands of equal flop count from the
# south, the chain with the lowest pins taking the lowest band. The read
# registers fill the four pin channels and the other flops the logic
# channel, so each chain's pins go to its band's estimated middle, or join
# the pin rows where that middle lies in the logic channel.
set bank_flops  0
set other_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[string match *u_bank_feeder* [$inst getName]]} {
        incr bank_flops
    } else {
        incr other_flops
    }
}
set chain_count   [llength $scan_chains]
set chains_inside {}
foreach chain $scan_chains {
    set rank [expr {([lsearch $scan_chains $chain] + 0.5) * ($bank_flops + $other_flops) / $chain_count}]
    if {$rank < $bank_flops} {
        set share [expr {4.0 * $rank / $bank_flops}]
        set slot  [expr {3 - int($share)}]
        set channel [lindex $pin_channel_um $slot]
        set y [expr {[pair_top $slot] - $bank_height - $channel + $macro_halo_um
                     + ($share - int($share)) * ($channel - 2 * $macro_halo_um)}]
        place_pin_row west Metal3 "scan_in\[$chain\]" $y 0
        place_pin_row east Metal3 "scan_out\[$chain\]" $y 0
    } else {
        lappend chains_inside $chain
    }
}

# The clocks, resets, input and register port enter the west edge in the
# logic channel, which holds the input distribution and the register port.
# The output leaves the east edge beside the collector, where the chain
# ends.
set pin_step  1.26
set west_pins [concat \
    clk cfg_clk rst_n cfg_rst_n test_mode scan_en \
    in_valid in_ready [bus_bits in_data 32] \
    reg_req reg_ack reg_write [bus_bits reg_addr 16] [bus_bits reg_wdata 32] [bus_bits reg_rdata 32] \
    [lmap chain $chains_inside {string cat "scan_in\[$chain\]"}]]
set east_pins [concat out_valid out_ready [bus_bits out_data 64] \
    [lmap chain $chains_inside {string cat "scan_out\[$chain\]"}]]

set channel_middle [expr {$corner_top + $logic_channel / 2}]
place_pin_row west Metal3 $west_pins [expr {$channel_middle - ([llength $west_pins] - 1) * $pin_step / 2}] $pin_step
place_pin_row east Metal3 $east_pins [expr {$channel_middle - ([llength $east_pins] - 1) * $pin_step / 2}] $pin_step
