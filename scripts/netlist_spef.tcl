# ---------------------------------------------------------------------------
# netlist_spef.tcl
# Netlist and SPEF of a database for the netlist checks
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] own_checks_lib.tcl]
set check::prefix netlist_spef

set failed [catch {
    source flow/lib/platform.tcl

    # Inputs
    set db_file [check::env SPEF_DB]
    set prefix  [check::env OUT_PREFIX]
    set mode    [check::env PARASITICS auto]

    if {$db_file eq "" || $prefix eq ""} {
        check::fail "set SPEF_DB and OUT_PREFIX"
    }
    check::need_file $db_file "database"
    if {$mode ni {auto extract estimate}} {
        check::fail "PARASITICS is $mode, not auto, extract or estimate"
    }
    # Database
    read_db $db_file
    set block [ord::get_db_block]

    # Routed signal nets
    set routed 0
    set signal 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr signal
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$mode eq "auto"} {
        set mode [expr {$routed > 0 ? "extract" : "estimate"}]
    }
    if {$mode eq "extract" && $routed == 0} {
        check::fail "$db_file has no routed signal net to extract"
    }

    # Netlist
    file mkdir [file dirname $prefix]
    write_verilog $prefix.v.tmp
    file rename -force $prefix.v.tmp $prefix.v

    # -----------------------------------------------------------------------
    # Parasitics
    # -----------------------------------------------------------------------

    if {$mode eq "extract"} {
        # The extraction rules hold a single nominal model; each corner's
        # SPEF scales its capacitance as the flow does.
        source flow/lib/parasitics.tcl
        write_corner_spefs $prefix {slow fast}
        check::say "${prefix}_slow.spef and ${prefix}_fast.spef extracted ($routed of $signal signal nets routed)"
    } else {
        # Liberty for the estimates
        define_corners slow
        read_liberty -corner slow $cell_lib(slow)
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {![$master isBlock]} continue
                set name [$master getName]
                if {[string match RM_IHPSG13_* $name]} {
                    read_liberty -corner slow [macro_file $name slow]
                } elseif {$name eq "fdmt_tile"} {
                    read_liberty -corner slow [check::env TILE_LIB build/fdmt_tile/fdmt_tile_slow.lib]
                }
            }
        }
        source $rc_script
        estimate_parasitics -placement -spef_file $prefix.spef.tmp

        # OpenROAD may add the corner's name to the file name.
        set written [glob -nocomplain $prefix.spef.tmp $prefix.spef_slow.tmp $prefix.spef*_slow*]
        if {![llength $written]} {
            check::fail "estimate_parasitics wrote no SPEF next to $prefix.spef"
        }
        file copy -force [lindex $written 0] ${prefix}_fast.spef
        file rename -force [lindex $written 0] ${prefix}_slow.spef
        check::say "${prefix}_slow.spef and ${prefix}_fast.spef ESTIMATED from the placement at the slow corner ($db_file is not routed)"
    }
    check::say "$prefix.v written from $db_file"
} message]

if {$failed} {
    check::fail "tool error: $message"
}
exit 0
