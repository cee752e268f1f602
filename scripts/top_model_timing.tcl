# ---------------------------------------------------------------------------
# top_model_timing.tcl
# Top timing models against the top's own timing
# ---------------------------------------------------------------------------

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] own_checks_lib.tcl]
set check::prefix top_model

# Corners, limit and wrapper
set corners       {slow typical fast}
set share         0.03
set top_module    fdmt_top
set wrapper       fdmt_top_model_check
set supply_pins   {VDD VSS}

# Input of one corner
proc corner_input {name corner {default ""}} {
    return [check::env ${name}_[string toupper $corner] [check::env $name $default]]
}

proc slack_value {seconds} {
    if {[string is double -strict $seconds] && abs($seconds) < 1e20} {
        return [format %.4f [check::nanoseconds $seconds]]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Session of one side and corner
# ---------------------------------------------------------------------------

# Worst constrained slack of the paths from an input or to an output, and
# the cells of the worst path's data part. A path end lives only until the
# next path search.
proc port_slack {port direction side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set cells {}
    foreach path_end [find_timing_paths $option $port -path_delay $side -sort_by_slack] {
        set slack [slack_value [$path_end slack]]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set cells [path_cells $path_end]
        }
    }
    return [list $worst $cells]
}

# Cells from the launching register to the endpoint, as instance:cell
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} break
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set cells [linsert $cells 0 [get_full_name [$pin instance]]:[[[$pin instance] cell] name]]
    }
    return $cells
}

# Insertion of a clock from its port, with the internal latency that the
# tiles' and the top's models state as clock tree paths, as
# {rise_min rise_max fall_min fall_max} in ns from report_clock_latency.
proc clock_insertion {clock_name} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock_name] -include_internal_latency -digits 5
    set text [sta::redirect_string_end]
    set figures [dict create]
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
            if {$from ne $to || [dict exists $figures $from]} {
                check::fail "clock $clock_name: unexpected latency group '$line' in:\n$text"
            }
            set edge $from
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> early late]} {
            if {$edge eq "" || ![string is double -strict $early] || ![string is double -strict $late]} {
                check::fail "clock $clock_name: unparsed latency line '$line' in:\n$text"
            }
            dict set figures $edge [list $early $late]
            set edge ""
        }
    }
    if {![dict exists $figures rise] || ![dict exists $figures fall]} {
        check::fail "clock $clock_name: no rise and fall latency in:\n$text"
    }
    return [concat [dict get $figures rise] [dict get $figures fall]]
}

# The driver starts this script again with TOP_MODEL_PART set, once for
# each side and corner, and each session writes a table of the top ports.
proc run_session {part corner out} {
    global supply_pins wrapper top_module
    set sdc [check::need_file [check::env TOP_MODEL_SESSION_SDC] "session SDC"]
    uplevel #0 {source flow/lib/platform.tcl}

    if {$part eq "own"} {
        # Top database with the tiles as their models, extracted here
        set database [check::need_file [check::env TOP_DB build/fdmt_top/8_final.odb] "top database"]
        set tile_lib [check::need_file [corner_input TILE_LIB $corner build/fdmt_tile/fdmt_tile_$corner.lib] "tile Liberty"]
        check::read_libraries $corner [check::top_srams]
        read_liberty -corner $corner $tile_lib
        read_db $database
        check::read_constraints $sdc
        uplevel #0 {source flow/lib/parasitics.tcl}
        set prefix [file join [file dirname $out] own]
        write_corner_spefs $prefix [list $corner]
        check::read_spef_checked ${prefix}_$corner.spef
        lassign [check::unannotated] missing examples partial joined
        set annotation "$missing driven nets without parasitics, $partial partly annotated"
        if {$missing || $partial} {
            check::fail "own $corner: parasitics incomplete: $annotation (e.g. $examples)"
        }
    } else {
        # Wrapper around the model, as a parent reads it
        set model_lib [check::need_file [corner_input TOP_MODEL_LIB $corner build/fdmt_top/${top_module}_$corner.lib] "top model"]
        check::read_libraries $corner {}
        if {[catch {read_liberty -corner $corner $model_lib} message]} {
            check::fail "reading $model_lib failed: $message"
        }
        read_verilog [check::need_file [check::env TOP_MODEL_WRAPPER] "wrapper netlist"]
        link_design $wrapper
        set model [sta::find_instance u_model]
        if {$model eq "NULL" || $model eq "" || ![$model is_leaf] || [[$model cell] name] ne $top_module} {
            check::fail "u_model is not an instance of the Liberty cell $top_module"
        }
        check::read_constraints $sdc
        set annotation "model $model_lib"

        # Pins of the model against the ports of the netlist
        set pins {}
        set iterator [$model pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            set name [lindex [split [get_full_name $pin] /] end]
            if {$name ni $supply_pins} {
                lappend pins $name
            }
        }
        $iterator finish
        set ports [lmap port [get_ports *] {get_full_name $port}]
        set extra   [lsort [lmap name $pins {if {$name in $ports} continue; set name}]]
        set missing [lsort [lmap name $ports {if {$name in $pins} continue; set name}]]
        if {[llength $extra] || [llength $missing]} {
            check::fail "the model's pins and the netlist's ports differ: not in the netlist [lrange $extra 0 9], not in the model [lrange $missing 0 9]"
        }
    }

    # clk and cfg_clk share no period, and every path search would warn again.
    suppress_msg 1010

    set handle [open $out.tmp w]
    puts $handle [list annotation $annotation]
    set count 0
    set objects [dict create]
    foreach object [get_ports *] {
        dict set objects [get_full_name $object] $object
    }
    foreach port [lsort -dictionary [dict keys $objects]] {
        if {$port in $supply_pins} continue
        set object    [dict get $objects $port]
        set direction [get_property $object direction]
        if {$direction ni {input output}} {
            check::fail "port $port has direction $direction"
        }
        set slacks {}
        set paths  {}
        foreach side {max min} {
            lassign [port_slack $object $direction $side] slack cells
            lappend slacks $slack
            lappend paths $cells
        }
        puts $handle [list port $port $direction {*}$slacks]
        if {$part eq "own" && $direction eq "output" && [llength [lindex $paths 0]]} {
            puts $handle [list path $port [lindex $paths 0]]
        }
        incr count
    }

    # Clock insertion, without derates on either side, since the model's
    # clock tree paths are written without them
    unset_timing_derate
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        puts $handle [list insertion $clock {*}[clock_insertion $clock]]
    }
    close $handle
    file rename -force $out.tmp $out
    check::say "$part $corner: $count ports written to $out ($annotation)"
    exit 0
}

# ---------------------------------------------------------------------------
# Driver inputs
# ---------------------------------------------------------------------------

# Ports of the top netlist's module header, as {name direction msb lsb}
proc netlist_ports {netlist module} {
    set handle [open $netlist]
    set found  0
    set ports  {}
    while {[gets $handle line] >= 0} {
        if {!$found} {
            set found [regexp "^\\s*module\\s+$module\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[regexp {^\s*(wire|assign|endmodule|\w+\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $handle
    if {!$found || ![llength $ports]} {
        check::fail "no port declarations of module $module found in $netlist"
    }
    return $ports
}

proc write_wrapper {file ports} {
    global wrapper top_module
    set names [lmap port $ports {lindex $port 0}]
    set handle [open $file w]
    puts $handle "// Generated by scripts/top_model_timing.tcl"
    puts $handle "module $wrapper ([join $names {, }]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        set range [expr {$msb eq "" ? "" : " \[$msb:$lsb\]"}]
        puts $handle "  $direction$range $name;"
    }
    puts $handle "  $top_module u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
}

# Session constraints: the functional SDC with every port budget counted
# from the clock at its port, since the wrapper has no register to measure
# a mean arrival at. The bounds on the raw resets ignore the clock latency
# that the model's checks contain, so both sides time the resets against
# their recovery checks instead. The model side leaves out what names pins
# inside the top.
proc session_sdc {source out part} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    if {[regexp -line {\\\s*$} $text]} {
        check::fail "$source has a continued line, which the session SDC cannot filter"
    }
    regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[list -clock \1]} text

    set kept    {}
    set dropped {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_max_delay\M.*-from\s+\[get_ports\M} $line] ||
            ($part eq "model" && [regexp {\[get_(pins|cells|nets)\M} $line])} {
            lappend dropped [string trim $line]
            continue
        }
        lappend kept $line
    }
    set handle [open $out w]
    puts $handle "# Generated by scripts/top_model_timing.tcl from $source"
    puts -nonewline $handle [join $kept \n]
    close $handle
    return $dropped
}

# Table of one session
proc read_table {file} {
    set table [dict create ports {} paths {} insertion {} annotation ""]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        switch [lindex $line 0] {
            port {
                lassign $line - name direction setup hold
                dict set table ports $name [list $direction $setup $hold]
            }
            path {
                lassign $line - name cells
                dict set table paths $name $cells
            }
            annotation {
                dict set table annotation [lindex $line 1]
            }
            insertion {
                lassign $line - name rise_min rise_max fall_min fall_max
                dict set table insertion $name [list $rise_min $rise_max $fall_min $fall_max]
            }
            default {
                close $handle
                check::fail "unparsed line in $file: $line"
            }
        }
    }
    close $handle
    return $table
}

proc slack_text {value} {
    if {$value eq ""} {
        return "     -  "
    }
    return [format %8.3f $value]
}

set failed [catch {
    # Run as a session
    set part [check::env TOP_MODEL_PART]
    if {$part ne ""} {
        if {$part ni {own model}} {
            check::fail "TOP_MODEL_PART is '$part', not own or model"
        }
        run_session $part [check::env TOP_MODEL_CORNER slow] [check::env TOP_MODEL_OUT]
    }

    set sdc     [check::need_file [check::env TOP_MODEL_SDC constraints/fdmt_top_func.sdc] "SDC"]
    set netlist [check::need_file [check::env TOP_NETLIST build/fdmt_top/8_final.v] "top netlist"]
    check::need_file [check::env TOP_DB build/fdmt_top/8_final.odb] "top database"
    set work    [check::env TOP_MODEL_WORK build/own_checks/top_model]
    set listed  [check::env TOP_MODEL_LIST 10]
    set threads [check::env OWN_CHECKS_THREADS 3]
    set jobs    [check::env TOP_MODEL_JOBS 3]
    foreach corner $corners {
        check::need_file [corner_input TOP_MODEL_LIB $corner build/fdmt_top/${top_module}_$corner.lib] "top model at $corner"
        check::need_file [corner_input TILE_LIB $corner build/fdmt_tile/fdmt_tile_$corner.lib] "tile Liberty at $corner"
    }
    if {![string is integer -strict $listed] || $listed < 1} {
        check::fail "TOP_MODEL_LIST is '$listed', not a positive integer"
    }
    if {![string is integer -strict $jobs] || $jobs < 1} {
        check::fail "TOP_MODEL_JOBS is '$jobs', not a positive integer"
    }
    file mkdir $work

    # Wrapper and session constraints
    set wrapper_file [file join $work $wrapper.v]
    write_wrapper $wrapper_file [netlist_ports $netlist $top_module]
    set dropped [dict create]
    foreach side {own model} {
        dict set dropped $side [session_sdc $sdc [file join $work $side.sdc] $side]
    }

    # -----------------------------------------------------------------------
    # Sessions
    # -----------------------------------------------------------------------

    set session_threads [expr {max(1, $threads / $jobs)}]
    set queue {}
    foreach side {own model} {
        foreach corner $corners {
            lappend queue [list $side $corner]
        }
    }

    set running  {}
    set tables   {}
    set failures {}
    while {[llength $queue] || [dict size $running]} {
        # Start sessions
        while {[llength $queue] && [dict size $running] < $jobs} {
            set queue [lassign $queue job]
            lassign $job side corner
            set session_work [file join $work ${side}_$corner]
            file mkdir $session_work
            set out         [file join $session_work ports.tbl]
            set log         [file join $work ${side}_$corner.log]
            set status_file [file join $work ${side}_$corner.rc]
            file delete -force $out $status_file
            set tool [expr {$side eq "own" ? "openroad" : "sta"}]
            set ::env(TOP_MODEL_PART)        $side
            set ::env(TOP_MODEL_CORNER)      $corner
            set ::env(TOP_MODEL_OUT)         $out
            set ::env(TOP_MODEL_SESSION_SDC) [file join $work $side.sdc]
            set ::env(TOP_MODEL_WRAPPER)     $wrapper_file
            set command "$tool -no_init -no_splash -exit -threads $session_threads [list $script_file] > [list $log] 2>&1; echo \$? > [list $status_file]"
            exec sh -c $command &
            unset ::env(TOP_MODEL_PART) ::env(TOP_MODEL_CORNER) ::env(TOP_MODEL_OUT)
            dict set running $job [list [clock milliseconds] $out $log $status_file]
        }

        # Finished sessions
        after 2000
        dict for {job info} $running {
            lassign $info start out log status_file
            if {![file exists $status_file]} continue
            set handle [open $status_file]
            set status [string trim [read $handle]]
            close $handle
            if {$status eq ""} continue
            dict unset running $job
            lassign $job side corner
            set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
            if {$status ne "0" || ![file readable $out]} {
                lappend failures "the $side session at $corner failed (exit $status) after [format %.0f $seconds] s (log $log):\n[exec tail -5 $log]"
                set queue {}
                continue
            }
            check::say [format "session %-5s %-7s %5.0f s, %d threads  %s" $side $corner $seconds $session_threads $log]
            dict set tables $side,$corner [read_table $out]
        }
    }
    if {[llength $failures]} {
        check::fail [join $failures \n]
    }

    # Period of clk
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $text -> period] ||
        ![string is double -strict $period] || $period <= 0} {
        check::fail "no period of clock clk found in $sdc"
    }
    set limit [expr {$share * $period}]

    # -----------------------------------------------------------------------
    # Comparison
    # -----------------------------------------------------------------------

    # Same ports in every session
    set names [lsort -dictionary [dict keys [dict get $tables own,slow ports]]]
    if {![llength $names]} {
        check::fail "no port found"
    }
    foreach key [dict keys $tables] {
        set other [lsort -dictionary [dict keys [dict get $tables $key ports]]]
        if {$other ne $names} {
            check::fail "the sessions list different ports ($key: [llength $other], own slow: [llength $names])"
        }
    }

    # Setup and hold of every port at every corner
    set rows       {}
    set one_sided  {}
    set compared   0
    set untimed    {}
    set worst      [dict create]
    foreach corner $corners {
        dict set worst $corner {0.0 "" ""}
    }
    foreach name $names {
        set timed 0
        foreach corner $corners {
            lassign [dict get $tables own,$corner ports $name] direction own_setup own_hold
            lassign [dict get $tables model,$corner ports $name] model_direction model_setup model_hold
            if {$direction ne $model_direction} {
                check::fail "$name is an $direction of the top and an $model_direction of the model"
            }
            set row [list $name $corner $direction]
            foreach side {setup hold} own [list $own_setup $own_hold] model [list $model_setup $model_hold] {
                set diff ""
                if {$own ne "" && $model ne ""} {
                    set diff [expr {$model - $own}]
                    incr compared
                    set timed 1
                    if {abs($diff) > [lindex [dict get $worst $corner] 0]} {
                        dict set worst $corner [list [expr {abs($diff)}] $name $side]
                    }
                } elseif {$own ne "" || $model ne ""} {
                    set timed 1
                    lappend one_sided [format "%s %s at %s: own %s, model %s" $name $side $corner \
                        [string trim [slack_text $own]] [string trim [slack_text $model]]]
                }
                lappend row $own $model $diff
            }
            lappend rows $row
        }
        if {!$timed} {
            lappend untimed $name
        }
    }

    # Worst disagreement of each port and corner
    set ranked {}
    foreach row $rows {
        set largest ""
        foreach offset {5 8} {
            set diff [lindex $row $offset]
            if {$diff ne "" && ($largest eq "" || abs($diff) > $largest)} {
                set largest [expr {abs($diff)}]
            }
        }
        if {$largest ne ""} {
            lappend ranked [list $largest {*}$row]
        }
    }
    if {![llength $ranked]} {
        check::fail "no port has a constrained path on both sides"
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set over   {}
    foreach item $ranked {
        if {[lindex $item 0] > $limit + 1e-9} {
            lappend over "[lindex $item 1] at [lindex $item 2]"
        }
    }

    # Clock insertion of every clock at every corner, the figures that a
    # parent's clock tree balances against
    set insertion_rows    {}
    set insertion_over    {}
    set insertion_missing {}
    set insertion_worst   {0.0 "" ""}
    foreach corner $corners {
        set own_clocks   [dict get $tables own,$corner insertion]
        set model_clocks [dict get $tables model,$corner insertion]
        set clocks [lsort -unique [concat [dict keys $own_clocks] [dict keys $model_clocks]]]
        if {![llength $clocks]} {
            lappend insertion_missing "no clock insertion at $corner"
        }
        foreach clock $clocks {
            if {![dict exists $own_clocks $clock] || ![dict exists $model_clocks $clock]} {
                lappend insertion_missing "$clock at $corner on one side only"
                continue
            }
            set own   [dict get $own_clocks $clock]
            set model [dict get $model_clocks $clock]
            foreach label {"rise min" "rise max" "fall min" "fall max"} own_value $own model_value $model {
                set diff [expr {abs($model_value - $own_value)}]
                if {$diff > [lindex $insertion_worst 0]} {
                    set insertion_worst [list $diff $clock "$label at $corner"]
                }
                if {$diff > $limit + 1e-9} {
                    lappend insertion_over [format "%s %s at %s (model %.3f, own %.3f ns)" \
                        $clock $label $corner $model_value $own_value]
                }
            }
            lappend insertion_rows [list $clock $corner $own $model]
        }
    }

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    check::say "own   [check::env TOP_DB build/fdmt_top/8_final.odb], extracted in each session, tiles by their models"
    check::say "model [join [lmap corner $corners {corner_input TOP_MODEL_LIB $corner build/fdmt_top/${top_module}_$corner.lib}] {, }] in $wrapper_file"
    check::say "mode func ($sdc), budgets from the clock at its port, limit 3% of $period ns = [format %.3f $limit] ns"
    dict for {side lines} $dropped {
        foreach line $lines {
            check::say "  left out on the $side side: $line"
        }
    }
    check::say "ports [llength $names]: $compared slack pairs compared, [llength $untimed] ports untimed on both sides ([join $untimed {, }])"
    foreach corner $corners {
        lassign [dict get $worst $corner] value name side
        check::say [format "  %-7s worst disagreement %.3f ns, %s of %s" $corner $value $side $name]
    }
    check::say "clock insertion from the port in ns, internal latency of the models included, no derates (own / model):"
    foreach row $insertion_rows {
        lassign $row clock corner own model
        check::say [format "  %-8s %-7s rise %.3f to %.3f / %.3f to %.3f   fall %.3f to %.3f / %.3f to %.3f" \
            $clock $corner {*}[lrange $own 0 1] {*}[lrange $model 0 1] {*}[lrange $own 2 3] {*}[lrange $model 2 3]]
    }
    check::say [format "  worst insertion disagreement %.3f ns, %s of %s" \
        [lindex $insertion_worst 0] [lindex $insertion_worst 2] [lindex $insertion_worst 1]]
    check::say "worst ports (slack in ns against the clock at its port; diff = model - own):"
    check::say [format "  %-16s %-7s %-6s %26s   %26s" "" "" "" "setup" "hold"]
    check::say [format "  %-16s %-7s %-6s %8s %8s %8s   %8s %8s %8s" port corner dir own model diff own model diff]
    foreach item [lrange $ranked 0 [expr {$listed - 1}]] {
        lassign $item - name corner direction own_setup model_setup setup_diff own_hold model_hold hold_diff
        check::say [format "  %-16s %-7s %-6s %s %s %s   %s %s %s" $name $corner $direction \
            [slack_text $own_setup] [slack_text $model_setup] [slack_text $setup_diff] \
            [slack_text $own_hold] [slack_text $model_hold] [slack_text $hold_diff]]
    }

    # Drivers of the outputs on the own side at slow
    set paths [dict get $tables own,slow paths]
    set kinds [dict create]
    dict for {name cells} $paths {
        set group [regsub {\[\d+\]$} $name ""]
        lassign [split [lindex $cells 0] :] start start_cell
        set chain [join [lmap cell [lrange $cells 1 end] {lindex [split $cell :] end}] " > "]
        dict lappend kinds $group [format "%s from %s (%s)%s" $name $start $start_cell \
            [expr {$chain eq "" ? "" : " through $chain"}]]
    }
    check::say "output drivers at slow, worst setup path of each port (first of each group):"
    dict for {group lines} $kinds {
        check::say "  [lindex [lsort -dictionary $lines] 0] ([llength $lines] ports)"
    }

    # -----------------------------------------------------------------------
    # Verdict
    # -----------------------------------------------------------------------

    set faults {}
    if {[llength $over]} {
        lappend faults "[llength $over] port corners disagree by more than [format %.3f $limit] ns: [lrange $over 0 9][expr {[llength $over] > 10 ? " ..." : ""}]"
    }
    if {[llength $one_sided]} {
        lappend faults "[llength $one_sided] slacks are constrained on one side only, e.g. [join [lrange $one_sided 0 4] {; }]"
    }
    if {[llength $insertion_over]} {
        lappend faults "[llength $insertion_over] clock insertion figures disagree by more than [format %.3f $limit] ns: [join [lrange $insertion_over 0 5] {; }]"
    }
    if {[llength $insertion_missing]} {
        lappend faults "clock insertion missing: [join $insertion_missing {; }]"
    }
    set largest [lindex $ranked 0]
    if {[llength $faults]} {
        foreach fault $faults {
            check::say "fault: $fault"
        }
        check::fail [format "%d fault(s); worst disagreement %.3f ns at %s (%s), clock insertion %.3f ns at %s %s, against %.3f ns" \
            [llength $faults] [lindex $largest 0] [lindex $largest 1] [lindex $largest 2] \
            [lindex $insertion_worst 0] [lindex $insertion_worst 1] [lindex $insertion_worst 2] $limit]
    }
    check::pass [format "worst disagreement %.3f ns at %s (%s), clock insertion %.3f ns at %s %s, within %.3f ns" \
        [lindex $largest 0] [lindex $largest 1] [lindex $largest 2] \
        [lindex $insertion_worst 0] [lindex $insertion_worst 1] [lindex $insertion_worst 2] $limit]
} message]

if {$failed} {
    check::fail "tool error: $message"
}
