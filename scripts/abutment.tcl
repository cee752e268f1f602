# ---------------------------------------------------------------------------
# abutment.tcl
# Top nets that tile pins join by abutment
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] own_checks_lib.tcl]
set check::prefix abutment

if {![check::in_openroad]} {
    check::fail "needs openroad (reads an OpenDB database)"
}

set failed [catch {
    set db_file [check::need_file [check::env ABUTMENT_DB build/fdmt_top/8_final.odb] "database"]
    read_db $db_file
    set block [ord::get_db_block]

    # Pin box of an instance terminal in the top's coordinates, on each of
    # its layers
    proc pin_boxes {iterm} {
        set box [$iterm getBBox]
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        return [lmap layer [lsort -unique $layers] {
            list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }

    # Two pins touch where shapes on one layer overlap or share an edge
    proc touching {first second} {
        foreach a $first {
            lassign $a layer ax0 ay0 ax1 ay1
            foreach b $second {
                lassign $b other bx0 by0 bx1 by1
                if {$layer ne $other} continue
                if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                    return 1
                }
            }
        }
        return 0
    }

    # Signal nets without wires
    set joined 0
    set faults {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} continue
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength $iterms] + [llength $bterms] < 2} continue
        set tile_pins {}
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] getName] eq "fdmt_tile"} {
                lappend tile_pins $iterm
            }
        }
        if {[llength $bterms] || [llength $tile_pins] != 2 || [llength $iterms] != 2} {
            lappend faults "[$net getName]: no wire, and not two tile pins alone"
            continue
        }
        lassign $tile_pins first second
        if {![touching [pin_boxes $first] [pin_boxes $second]]} {
            lappend faults "[$net getName]: no wire, and [[$first getInst] getName]/[[$first getMTerm] getName]\
                does not touch [[$second getInst] getName]/[[$second getMTerm] getName]"
            continue
        }
        incr joined
    }

    if {[llength $faults]} {
        check::fail "[llength $faults] nets without a wire are not joined by abutment:\n[join [lrange $faults 0 19] \n]"
    }
    if {$joined == 0} {
        check::fail "no net is joined by abutment in $db_file"
    }
    check::say "$db_file: $joined nets joined by touching tile pins, every other signal net has a wire"
} message]

if {$failed} {
    check::fail "tool error: $message"
}
check::pass "$joined abutment nets"
