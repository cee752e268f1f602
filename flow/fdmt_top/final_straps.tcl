# ---------------------------------------------------------------------------
# final_straps.tcl
# Abutment straps of the final top, and its last electrical report
# ---------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/fdmt_top/closure.tcl

set ::clock_tree_built 1
open_extracted_stage 8_final

# The straps come after every detailed route.
utl::info FLW 81 "[strap_abutted_nets] abutted nets strapped"
save_final_stage 8_final

set drivers [electrical_drivers $build/reports/8_final_electrical.rpt]
if {[llength $drivers]} {
    utl::warn FLW 82 "[llength $drivers] drivers over a slew or capacitance limit in the final top"
} else {
    utl::info FLW 83 "no driver over a slew or capacitance limit in the final top"
}
