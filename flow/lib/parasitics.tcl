# ---------------------------------------------------------------------------
# parasitics.tcl
# Extracted parasitics of a routed block, one SPEF for each corner
# ---------------------------------------------------------------------------

# The kit's extraction rules give nominal wires. The slow corner is timed
# with maximum RC and the fast corner with minimum RC, 12% of capacitance
# over and under nominal, and the typical corner at nominal. Each corner's
# SPEF is the nominal one with its capacitance unit scaled, so that
# the flow repairs against the wires that sign-off times.
set rc_corner_scale(slow)    1.12
set rc_corner_scale(typical) 1.00
set rc_corner_scale(fast)    0.88

# Extracts the open database and writes PREFIX_CORNER.spef for each of
# CORNERS. Extraction reorders the routed wires, which the detailed router
# then refuses, so a stage that routes again extracts in a session of its
# own (flow/lib/extract.tcl).
proc write_corner_spefs {prefix corners} {
    global platform_dir
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $prefix.spef.tmp
    foreach corner $corners {
        scale_spef $prefix.spef.tmp ${prefix}_$corner.spef $::rc_corner_scale($corner)
    }
    file delete $prefix.spef.tmp
}

proc scale_spef {from to scale} {
    set in [open $from]
    set out [open $to.tmp w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        utl::error FLW 80 "$from has no *C_UNIT line to scale"
    }
    file rename -force $to.tmp $to
}

# Reads PREFIX_CORNER.spef into each of the session's corners.
proc read_corner_spefs {prefix corners} {
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
