# ---------------------------------------------------------------------------
# pin_antennas.tcl
# Antenna areas of a block's pins in its abstract
# ---------------------------------------------------------------------------

# Gate and diffusion areas of every macro pin in the given LEF files
proc lef_pin_areas {files} {
    set areas [dict create]
    foreach file $files {
        set handle [open $file]
        set macro ""
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                dict set areas $macro/$pin {0.0 0.0}
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([-0-9.eE+]+)} $line -> kind value]} {
                lassign [dict get $areas $macro/$pin] gate diff
                if {$kind eq "GATE"} {
                    set gate [expr {$gate + $value}]
                } else {
                    set diff [expr {$diff + $value}]
                }
                dict set areas $macro/$pin [list $gate $diff]
            }
        }
        close $handle
    }
    return $areas
}

# The areas of a pin are the sums over the cell pins of its net inside the
# block: gates of the inputs, diffusion of the drivers and diodes. They are
# given on the pin's own layer, where the parent's wires join it.
proc add_pin_antennas {lef_file lef_files} {
    set areas [lef_pin_areas $lef_files]
    set pins [dict create]
    set missing {}
    set without_gate {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $areas $key]} {
                lappend missing $key
                continue
            }
            lassign [dict get $areas $key] cell_gate cell_diff
            set gate [expr {$gate + $cell_gate}]
            set diff [expr {$diff + $cell_diff}]
        }
        if {$gate == 0.0 && [$bterm getIoType] eq "INPUT"} {
            lappend without_gate [$bterm getName]
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        dict set pins [$bterm getName] [list $gate $diff $layer]
    }
    if {[llength $missing]} {
        utl::error FLW 93 "no LEF pin for [llength [lsort -unique $missing]] cell pins, among them [lindex $missing 0]"
    }

    # Each pin's areas go after its USE statement.
    set handle [open $lef_file]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set pin ""
    set written 0
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            continue
        }
        if {$pin eq "" || ![regexp {^(\s*)USE\s+(SIGNAL|CLOCK)\M} $line -> indent]} continue
        if {![dict exists $pins $pin]} {
            utl::error FLW 94 "pin $pin of the abstract has no net in the database"
        }
        lassign [dict get $pins $pin] gate diff layer
        if {$diff > 0.0} {
            lappend out [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff $layer]
        }
        if {$gate > 0.0} {
            lappend out "${indent}ANTENNAMODEL OXIDE1 ;"
            lappend out [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $layer]
        }
        incr written
        set pin ""
    }
    if {$written != [dict size $pins]} {
        utl::error FLW 95 "[dict size $pins] signal pins in the database, $written in the abstract"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $out \n]
    close $handle

    utl::info FLW 96 "antenna areas written for $written pins; [llength $without_gate] inputs reach no gate"
    foreach name $without_gate {
        utl::warn FLW 97 "input $name reaches no gate inside the block"
    }
}
