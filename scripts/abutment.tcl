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

    # Boxes of a net's wire, each on its layer (a via on none)
    proc wire_boxes {net} {
        set boxes {}
        set paths  [odb::dbWirePathItr]
        set path   [odb::dbWirePath]
        set step   [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    lappend boxes [list via 0 0 0 0]
                    continue
                }
                lappend boxes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        return $boxes
    }

    # The parts of box A outside box B, as boxes
    proc box_minus {a b} {
        lassign $a layer ax0 ay0 ax1 ay1
        lassign $b other bx0 by0 bx1 by1
        if {$layer ne $other || $ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} {
            return [list $a]
        }
        set parts {}
        if {$ax0 < $bx0} { lappend parts [list $layer $ax0 $ay0 $bx0 $ay1] }
        if {$ax1 > $bx1} { lappend parts [list $layer $bx1 $ay0 $ax1 $ay1] }
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$ay0 < $by0} { lappend parts [list $layer $x0 $ay0 $x1 $by0] }
        if {$ay1 > $by1} { lappend parts [list $layer $x0 $by1 $x1 $ay1] }
        return $parts
    }

    # Every box of a wire lies inside the given pin boxes
    proc inside_pins {boxes pins} {
        foreach pin $pins {
            set left {}
            foreach box $boxes {
                lappend left {*}[box_minus $box $pin]
            }
            set boxes $left
        }
        return [expr {[llength $boxes] == 0}]
    }

    # Signal nets without wires, and nets of two tile pins alone, which in
    # this design are all joined by abutment: their pins must touch, and
    # their one wire is a strap inside the two pins
    set joined   0
    set strapped 0
    set pairs    {}
    set faults   {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set tile_pins {}
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] getName] eq "fdmt_tile"} {
                lappend tile_pins $iterm
            }
        }
        set two_tile_pins [expr {![llength $bterms] && [llength $tile_pins] == 2 && [llength $iterms] == 2}]
        set wired [expr {[$net getWire] ne "NULL"}]
        if {$wired && !$two_tile_pins} continue
        if {[llength $iterms] + [llength $bterms] < 2} continue
        if {!$two_tile_pins} {
            lappend faults "[$net getName]: no wire, and not two tile pins alone"
            continue
        }
        lassign $tile_pins first second
        set first_boxes  [pin_boxes $first]
        set second_boxes [pin_boxes $second]
        if {![touching $first_boxes $second_boxes]} {
            lappend faults "[$net getName]: [expr {$wired ? {a wire} : {no wire}}], and\
                [[$first getInst] getName]/[[$first getMTerm] getName]\
                does not touch [[$second getInst] getName]/[[$second getMTerm] getName]"
            continue
        }
        if {$wired} {
            if {![inside_pins [wire_boxes $net] [concat $first_boxes $second_boxes]]} {
                lappend faults "[$net getName]: a wire outside the two touching tile pins"
                continue
            }
            incr strapped
        }
        incr joined
        lappend pairs "[[$first getInst] getName]/[[$first getMTerm] getName] [[$second getInst] getName]/[[$second getMTerm] getName]"
    }

    # Every east pin of a tile with a tile abutting its east edge is on
    # such a net, and every such net has its strap
    set abutment_nets [dict create]
    foreach pair $pairs {
        dict set abutment_nets [lindex $pair 0] 1
        dict set abutment_nets [lindex $pair 1] 1
    }
    set tiles [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fdmt_tile"} continue
        set inst
    }]
    set east_pins 0
    foreach tile $tiles {
        set east [[$tile getBBox] xMax]
        set neighbour 0
        foreach other $tiles {
            if {[[$other getBBox] xMin] == $east} { set neighbour 1 }
        }
        if {!$neighbour} continue
        foreach iterm [$tile getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getBBox] xMax] != $east} continue
            incr east_pins
            set name "[$tile getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $abutment_nets $name]} {
                lappend faults "$name: an east pin that is not on a net of two touching tile pins"
            }
        }
    }
    if {$east_pins != $joined} {
        lappend faults "$east_pins east pins face an abutted tile, and $joined nets join touching tile pins"
    }
    if {$strapped != $joined} {
        lappend faults "[expr {$joined - $strapped}] of $joined abutted nets have no strap"
    }

    if {[llength $faults]} {
        check::fail "[llength $faults] faults in the joins by abutment:\n[join [lrange $faults 0 19] \n]"
    }
    if {$joined == 0} {
        check::fail "no net is joined by abutment in $db_file"
    }
    check::say "$db_file: $joined nets joined by touching tile pins with a strap inside them, one for each east pin facing a tile; every other signal net has a wire"

    # Abutted pins for the timing checks, one net a line
    set list_file [check::env ABUTMENT_PINS]
    if {$list_file ne ""} {
        set handle [open $list_file w]
        puts $handle "# Generated by scripts/abutment.tcl from $db_file"
        puts $handle [join $pairs \n]
        close $handle
        check::say "abutted pins written to $list_file"
    }
} message]

if {$failed} {
    check::fail "tool error: $message"
}
check::pass "$joined abutment nets"
