# ---------------------------------------------------------------------------
# bad_abutment.tcl
# Top database with one tile moved off its neighbour
# ---------------------------------------------------------------------------

read_db $::env(SRC_DB)
set block [ord::get_db_block]

# Tile 1 moves one site west, so its west pins overlap tile 0 and its east
# pins leave a gap to tile 2.
set tile [$block findInst u_tile1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - 480}] $y
write_db $::env(OUT_DB)
