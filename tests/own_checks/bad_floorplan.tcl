# ---------------------------------------------------------------------------
# bad_floorplan.tcl
# Placed top with one macro moved off its floorplan
# ---------------------------------------------------------------------------

read_db $::env(SRC_DB)
set block [ord::get_db_block]

# KIND=gap moves tile 1 one micron east, off tile 0 and into tile 2.
# KIND=keepout moves the first bank SRAM of column 1 5 um north, into the
# halo of its corner turn across their 10 um back gap.
# KIND=area makes the die 200 um taller, over the die area goal.
if {$::env(KIND) eq "area"} {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
        [expr {[$die yMax] + [ord::microns_to_dbu 200.0]}]]
    puts "bad_floorplan: die grown to [ord::dbu_to_microns [[$block getDieArea] dy]] um"
    file mkdir [file dirname $::env(OUT_DB)]
    write_db $::env(OUT_DB)
    exit
}
switch $::env(KIND) {
    gap {
        set inst [$block findInst u_tile1]
        set step_x [ord::microns_to_dbu 1.0]
        set step_y 0
    }
    keepout {
        set inst [$block findInst {g_column\[1\].u_bank_feeder.g_stream\[0\].g_pair\[0\].g_word\[1\].u_sram.u_macro}]
        set step_x 0
        set step_y [ord::microns_to_dbu 5.0]
    }
    default {
        puts "bad_floorplan: unknown KIND $::env(KIND)"
        exit 1
    }
}
if {$inst eq "NULL"} {
    puts "bad_floorplan: macro for $::env(KIND) not found"
    exit 1
}

lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step_x}] [expr {$y + $step_y}]
$inst setPlacementStatus FIRM
puts "bad_floorplan: [$inst getName] moved by [ord::dbu_to_microns $step_x], [ord::dbu_to_microns $step_y] um"
file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
