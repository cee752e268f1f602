# ---------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage in a session of its own
# ---------------------------------------------------------------------------

source flow/lib/common.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/objects/$stage.spef.tmp
file rename -force $build/objects/$stage.spef.tmp $build/objects/$stage.spef
