# ---------------------------------------------------------------------------
# handoff.tcl
# Parasitics and per-mode constraints for integration
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl

set views_dir $::env(VIEWS_DIR)
set job       $::env(HANDOFF_JOB)
file mkdir $views_dir

set ::clock_tree_built 1
read_libraries
read_db $build/8_final.odb

# ---------------------------------------------------------------------------
# Parasitics, every corner
# ---------------------------------------------------------------------------

if {$job eq "spef"} {
    write_corner_spefs $views_dir/$design_name {slow typical fast}
    utl::info FLW 91 "$design_name SPEF at slow, typical and fast written from $build/8_final.odb"
    exit
}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints pick on the extracted wires, as sign-off does, so
# the parasitics are read before the constraints.
set mode $::env(HANDOFF_MODE)
read_corner_spefs $::env(HANDOFF_SPEF) {slow fast}

set design_sdc constraints/${design_name}_$mode.sdc
read_constraints

write_sdc $views_dir/${design_name}_$mode.sdc.tmp
file rename -force $views_dir/${design_name}_$mode.sdc.tmp $views_dir/${design_name}_$mode.sdc
utl::info FLW 92 "$design_name $mode constraints written from $design_sdc on $build/8_final.odb"
