# ---------------------------------------------------------------------------
# dev_tile_models.tcl
# Stand-in tile Liberty models for developing flat_timing.tcl
# ---------------------------------------------------------------------------

source flow/lib/platform.tcl

# Inputs
set corner    $::env(CORNER)
set source_db $::env(SRC_DB)
set spef      $::env(SPEF)
set output    $::env(OUT_LIB)

define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_db $source_db

# The model is written as the flow writes it, with the clock tree built and
# without the port environment. The parasitics come from the SPEF of the
# flat timing, so that both see the same wires.
set ::clock_tree_built 1
read_sdc constraints/fdmt_tile_func.sdc
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
read_spef -corner $corner $spef

# Timing model
write_timing_model -library_name [file rootname [file tail $output]] $output
puts "dev_tile_models: $output written at $corner"

# Abstract view
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
    puts "dev_tile_models: $::env(OUT_LEF) written"
}
