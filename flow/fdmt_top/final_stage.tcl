# ---------------------------------------------------------------------------
# final_stage.tcl
# Stage 8 of the top: final stage, sizing on its wires, straps
# ---------------------------------------------------------------------------

source flow/lib/common.tcl

# The final stage's antenna repair adds diodes and routes after the ECO has
# judged slew and capacitance (run 025: a read gate enable flop at 338.1 fF
# against 300 fF, with four diodes on its net that the ECO's rounds never
# saw). Each step runs in a session of its own on the saved stage: the
# final stage, then passes of sizing and setup repair on its extracted
# wires, each followed by antenna repair of the nets that it routed again,
# and last a strap on each abutted net. A failed step removes every output of the stage, so
# that make starts it again from the ECO.
proc final_session {script args} {
    global build
    if {[catch {exec env {*}$args openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
                    $script >@ stdout 2>@ stderr} message]} {
        file delete -force $build/8_final.odb $build/8_final.def $build/8_final.v \
            $build/8_final_power.v {*}[glob -nocomplain $build/objects/8_final_*.spef]
        error "$script failed: $message"
    }
}

final_session flow/lib/final.tcl

set sizing_passes 2
set sized_marker  $build/objects/8_final_sized.txt
for {set pass 1} {$pass <= $sizing_passes} {incr pass} {
    file delete -force $sized_marker
    final_session flow/fdmt_top/final_electrical.tcl FINAL_PASS=$pass
    if {![file exists $sized_marker]} break
    final_session flow/fdmt_top/final_antennas.tcl FINAL_PASS=$pass
}

final_session flow/fdmt_top/final_straps.tcl
