# ---------------------------------------------------------------------------
# own_checks_lib.tcl
# Procedures shared by the own checks
# ---------------------------------------------------------------------------

namespace eval check {
    variable prefix    own_check
    variable top_tiles {u_tile0 u_tile1 u_tile2 u_tile3}
}

# ---------------------------------------------------------------------------
# Inputs and verdicts
# ---------------------------------------------------------------------------

proc check::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc check::say {text} {
    variable prefix
    puts "$prefix: $text"
}

# Verdict with detail lines
proc check::fail {text} {
    variable prefix
    set lines [split [string trim $text] \n]
    foreach line [lrange $lines 1 end] {
        puts "$prefix:   $line"
    }
    puts "$prefix: FAIL [string trimright [lindex $lines 0] :]"
    flush stdout
    exit 1
}

proc check::pass {{text ""}} {
    variable prefix
    puts [string trimright "$prefix: PASS $text"]
    flush stdout
    exit 0
}

proc check::need_file {path what} {
    if {$path eq ""} {
        check::fail "no $what given"
    }
    if {![file readable $path]} {
        check::fail "$what $path does not exist or cannot be read"
    }
    return $path
}

proc check::in_openroad {} {
    return [expr {[info commands ::ord::get_db] ne ""}]
}

# The database network of OpenROAD is flat and has no hierarchical pins, so
# the netlist checks run again in sta with the same environment.
proc check::rerun_in_sta {script} {
    set threads [check::env OWN_CHECKS_THREADS 3]
    set command [list sta -no_init -no_splash -exit -threads $threads $script]
    set pipe [open "|$command 2>@1" r]
    while {[gets $pipe line] >= 0} {
        puts $line
    }
    if {[catch {close $pipe} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            exit [lindex $code 2]
        }
        check::fail "sta session failed: $message"
    }
    exit 0
}

# Captured tool report
proc check::capture {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -options $options "$message\n$text"
    }
    return $text
}

proc check::warnings_in {text pattern} {
    return [regexp -all -inline -line "^.*(?:Warning|WARNING).*(?:$pattern).*\$" $text]
}

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------

proc check::is_physical_only {master} {
    set type [$master getType]
    set name [$master getName]
    return [expr {[$master isFiller] || [string match ENDCAP* $type] || $type in {CORE_WELLTAP CORE_SPACER} ||
                  [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]}]
}

proc check::master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Libraries, constraints and parasitics
# ---------------------------------------------------------------------------

# Liberty of one corner
proc check::read_libraries {corner macros} {
    global cell_lib
    if {![info exists cell_lib($corner)]} {
        check::fail "no standard-cell Liberty for corner '$corner' in flow/lib/platform.tcl"
    }
    define_corners $corner
    read_liberty -corner $corner [check::need_file $cell_lib($corner) "Liberty"]
    foreach macro $macros {
        read_liberty -corner $corner [check::need_file [macro_file $macro $corner] "Liberty of $macro"]
    }
}

# SRAM macros of the top
proc check::top_srams {} {
    set handle [open flow/fdmt_top/setup.tcl]
    set text [read $handle]
    close $handle
    set names [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
    if {![llength $names]} {
        check::fail "no SRAM names found in flow/fdmt_top/setup.tcl"
    }
    return $names
}

# SDC with the tree built
proc check::read_constraints {sdc} {
    check::need_file $sdc "SDC"
    set ::clock_tree_built 1
    if {[catch {set log [check::capture [list read_sdc $sdc]]} message]} {
        check::fail "reading $sdc failed: $message"
    }
    set unmatched [check::warnings_in $log {not found|no valid objects|matched}]
    if {[llength $unmatched]} {
        check::fail "$sdc names objects that do not exist:\n[join [lrange $unmatched 0 9] \n]"
    }
    foreach clock [sta::all_clocks] {
        if {![$clock is_virtual] && ![$clock is_propagated]} {
            sta::set_propagated_clock $clock
        }
    }
}

# In OpenSTA 3.1 a read_spef with -corner replaces the corner's parasitics,
# so only the last of several files would count. Every file is read without
# it, into the parasitics that the single corner of a session uses.
proc check::read_spef_checked {file {path ""}} {
    check::need_file $file "SPEF"
    set options {}
    set place   ""
    if {$path ne ""} {
        set options [list -path $path]
        set place   " at $path"
    }
    if {[catch {set log [check::capture [list read_spef {*}$options $file]]} message]} {
        check::fail "reading $file$place failed: $message"
    }
    set lost [check::warnings_in $log {not found|unknown|mismatch|missing}]
    if {[llength $lost]} {
        check::fail "$file$place names objects that do not exist ([llength $lost] warnings):\n[join [lrange $lost 0 9] \n]"
    }
}

# Tile port pins that abutment joins, as written by abutment.tcl. A top
# without its abutment straps has no parasitics on such a net.
proc check::abutment_pins {} {
    set file [check::env ABUTMENT_PINS]
    set pins [dict create]
    if {$file eq ""} {
        return $pins
    }
    check::need_file $file "list of abutted tile pins (ABUTMENT_PINS)"
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line]} continue
        foreach pin $line {
            dict set pins $pin 1
        }
    }
    close $handle
    if {![dict size $pins]} {
        check::fail "$file lists no abutted tile pin"
    }
    return $pins
}

# A driver whose net reaches an abutted tile pin
proc check::on_abutment {pin abutted} {
    if {![dict size $abutted]} {
        return 0
    }
    if {[dict exists $abutted [get_full_name $pin]]} {
        return 1
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return 0
    }
    set found 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        if {[dict exists $abutted [get_full_name [$iterator next]]]} {
            set found 1
            break
        }
    }
    $iterator finish
    return $found
}

# Unannotated drivers of loaded nets, apart from the abutted ones
proc check::unannotated {} {
    set abutted  [check::abutment_pins]
    set text     [check::capture {report_parasitic_annotation -report_unannotated}]
    set count    0
    set examples {}
    set partial  0
    set joined   0
    set section  ""
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) unannotated drivers} $line]} {
            set section full
            continue
        }
        if {[regexp {Found (\d+) partially unannotated drivers} $line]} {
            set section partial
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} continue

        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && $pin ne ""} {
            if {[check::on_abutment $pin $abutted]} {
                incr joined
                continue
            }
            if {$section eq "partial"} {
                incr partial
                continue
            }
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            set loads 0
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && [$other is_load]} {
                    incr loads
                }
            }
            $iterator finish
            if {!$loads} continue
        } elseif {$section eq "partial"} {
            incr partial
            continue
        }
        incr count
        if {[llength $examples] < 5} {
            lappend examples $name
        }
    }
    return [list $count $examples $partial $joined]
}

# ---------------------------------------------------------------------------
# Designs
# ---------------------------------------------------------------------------

# One level as its own top
proc check::load_level {corner design netlist spef sdc macros} {
    check::read_libraries $corner $macros
    read_verilog [check::need_file $netlist "netlist"]
    link_design $design
    check::read_constraints $sdc
    if {$spef ne "none"} {
        check::read_spef_checked $spef
    }
}

# Top with the four tiles flat
proc check::load_flat {corner top_netlist tile_netlist top_spef tile_spefs sdc} {
    variable top_tiles
    check::read_libraries $corner [check::top_srams]
    read_verilog [check::need_file $tile_netlist "tile netlist"]
    read_verilog [check::need_file $top_netlist "top netlist"]
    link_design fdmt_top

    foreach tile $top_tiles {
        set inst [sta::find_instance $tile]
        if {$inst eq "NULL" || $inst eq ""} {
            check::fail "the top netlist has no instance $tile"
        }
        if {[$inst is_leaf] || [[$inst cell] name] ne "fdmt_tile"} {
            check::fail "$tile is not a hierarchical instance of the tile's netlist (cell [[$inst cell] name])"
        }
    }

    check::read_constraints $sdc
    if {$top_spef ne "none"} {
        check::read_spef_checked $top_spef
    }
    foreach tile $top_tiles spef $tile_spefs {
        check::read_spef_checked $spef $tile
    }
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Active edge of a clock pin
proc check::active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
    }
    $edges finish
    if {$active eq ""} {
        set active rise
    }
    return $active
}

# Clock latency at a pin
proc check::clock_latency {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set edge   [check::active_edge $vertex]
    set clock  [sta::find_clock $clock_name]
    set found  {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        set best  ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne $clock_name} continue
            set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
                set best $time
            }
        }
        $paths finish
        if {$best eq ""} {
            return {}
        }
        lappend found $best
    }
    return $found
}

# Clocks that reach a pin
proc check::clocks_at {pin} {
    set vertex [lindex [$pin vertices] 0]
    set names  {}
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name]} {
                    lappend names $name
                }
            }
            $paths finish
        }
    }
    return [lsort -unique $names]
}

proc check::nanoseconds {seconds} {
    return [expr {$seconds * 1e9}]
}
