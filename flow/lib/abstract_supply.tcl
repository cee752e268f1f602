# ---------------------------------------------------------------------------
# abstract_supply.tcl
# Supply pins and outline obstructions of an abstract
# ---------------------------------------------------------------------------

# Microns as write_abstract_lef prints them
proc lef_microns {dbu} {
    return [regsub {\.0$} [ord::dbu_to_microns $dbu] ""]
}

# write_abstract_lef gives a supply pin only the shapes of its block pins.
# The stripes of the supply net on the given layers are added to the pin's
# port, so that the abstract shows the whole grid on those layers as supply.
proc add_supply_shapes {lef_file layers} {
    set block [ord::get_db_block]
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set pin_layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        set rects [dict create]
        foreach swire [[$bterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $layers || $layer in $pin_layers} continue
                dict lappend rects $layer [list [lef_microns [$wire xMin]] [lef_microns [$wire yMin]] \
                    [lef_microns [$wire xMax]] [lef_microns [$wire yMax]]]
            }
        }
        dict set shapes [$bterm getName] $rects
    }

    # The stripes go into the pin's first port, ahead of its END.
    set handle [open $lef_file]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set pin ""
    set added 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $shapes $name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^(\s*)END\s*$} $line -> indent]} {
            dict for {layer boxes} [dict get $shapes $pin] {
                lappend out "$indent  LAYER $layer ;"
                foreach box [lsort -real -index 0 $boxes] {
                    lappend out "$indent    RECT  [join $box { }] ;"
                    incr added
                }
            }
            dict unset shapes $pin
            set pin ""
        }
        lappend out $line
    }
    if {[dict size $shapes]} {
        utl::error FLW 85 "supply pins [dict keys $shapes] have no port in $lef_file"
    }
    if {!$added} {
        utl::error FLW 86 "no supply stripe found on $layers"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $out \n]
    close $handle
    utl::info FLW 87 "$added supply stripes on $layers added to the supply pins"
}

# The bloated obstructions stop at the outermost shapes. Every obstruction
# layer is widened to the die, so that the parent keeps off the margins too.
proc obstruct_outline {lef_file} {
    set die [[ord::get_db_block] getDieArea]
    set rect [format "RECT  %s %s %s %s ;" [lef_microns [$die xMin]] [lef_microns [$die yMin]] \
        [lef_microns [$die xMax]] [lef_microns [$die yMax]]]
    set handle [open $lef_file]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set section 0
    set layers {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section 1
        } elseif {$section && [regexp {^\s*END\s*$} $line]} {
            set section 0
        } elseif {$section && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
            lappend out $line "$indent $rect"
            lappend layers $layer
            continue
        } elseif {$section && [regexp {^\s*(RECT|POLYGON)\M} $line]} {
            continue
        } elseif {$section} {
            utl::error FLW 88 "unexpected line in the obstructions of $lef_file: $line"
        }
        lappend out $line
    }
    if {![llength $layers]} {
        utl::error FLW 89 "$lef_file has no obstructions"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $out \n]
    close $handle
    utl::info FLW 90 "obstructions on [join $layers {, }] widened to the die"
}
