# ---------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage in a session of its own
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

write_corner_spefs $build/objects/$stage {slow fast}
