# ---------------------------------------------------------------------------
# bad_outline.tcl
# Placed tile with a taller die for outline.tcl
# ---------------------------------------------------------------------------

# Inputs
set source_db $::env(SRC_DB)
set output_db $::env(OUT_DB)

read_db $source_db
set block [ord::get_db_block]
set die   [$block getDieArea]

# Taller die of 2.2:1
set aspect 2.2
set height [expr {int(round([$die dx] / $aspect))}]

# The die grows upwards, so that the south edge and its pins stay in place.
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [expr {$y0 + $height}]
$block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]

# New die
set die [$block getDieArea]
puts [format "bad_outline: die now %.2f x %.2f um, aspect %.3f" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [expr {double([$die dx]) / [$die dy]}]]
file mkdir [file dirname $output_db]
write_db $output_db
