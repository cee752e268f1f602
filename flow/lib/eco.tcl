# ---------------------------------------------------------------------------
# eco.tcl
# Stage 7: ECO round on the routed database
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl

set ::clock_tree_built 1
open_stage 6_route

set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extraction reorders the routed wires, which the detailed router then
# refuses as non-orthogonal, and leaves the timing without wire loads
# until its SPEF is read, so the parasitics come from a session of their
# own.
exec env EXTRACT_STAGE=6_route openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    flow/lib/extract.tcl >@ stdout 2>@ stderr
read_corner_spefs $build/objects/6_route {slow fast}
report_stage 7_eco_before

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Each net's pins and their cells' places, so that the wires of every net
# that an edit touches can be removed before it is routed again
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set pins_before [net_pins]
global_route -start_incremental

# Each cell's master before the edits
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source $block_dir/eco.tcl

# Only new and resized cells are legalized. Run 007 let the legalizer move
# unchanged cells too: 674 nets were routed again, and in the tile's
# crowded south edge the detailed router took 35 rounds and detoured a
# bank read input to 0.3 pF (-2.8 ns).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 60 "$changed nets changed by the edits are routed again"

# The routed wires already fill some global cells past their estimate, and
# detailed routing settles the few changed nets there.
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# The rounds are bounded: a violation that no round moves kept the router
# busy from its 13th round to its 64th in the tile with diodes at its pins,
# and what is left after the last round is repaired below.
set route_args [list -output_drc $build/reports/7_eco_drc.rpt -verbose 1]
if {[info exists route_detail_rounds]} {
    lappend route_args -droute_end_iter $route_detail_rounds
} else {
    lappend route_args -droute_end_iter 20
}
detailed_route {*}$route_args

# Violations that the router leaves: the cells at them are moved a little
# and their nets routed again (last_shorts.tcl). No filler is placed yet.
source flow/lib/last_shorts.tcl
repair_last_violations $build/reports/7_eco_drc.rpt 2 $route_args

filler_placement $fill_cells
global_connect

check_supplies
check_antennas -report_file $build/reports/7_eco_antenna.rpt

save_stage 7_eco

write_corner_spefs $build/objects/7_eco {slow fast}
read_corner_spefs $build/objects/7_eco {slow fast}
report_stage 7_eco
