# ---------------------------------------------------------------------------
# eco_stage.tcl
# Stage 7 of the top: the ECO round, then a round on the ECO's own routes
# ---------------------------------------------------------------------------

source flow/lib/eco.tcl

# The first round's edits are routed only at its end, and the routes that
# it changes come out longer than they were judged (run 024: a read word
# flop at 272 fF after routing and 304 fF after the ECO's routes). The
# second round opens the saved stage in a session of its own and judges
# its extracted wires. If it fails, the first round's database is removed,
# so that make does not take it for the stage's.
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
                flow/fdmt_top/eco_routed.tcl >@ stdout 2>@ stderr} message]} {
    file delete -force $build/7_eco.odb {*}[glob -nocomplain $build/objects/7_eco_*.spef]
    error "flow/fdmt_top/eco_routed.tcl failed: $message"
}
