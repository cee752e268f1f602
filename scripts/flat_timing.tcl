# ---------------------------------------------------------------------------
# flat_timing.tcl
# Top timing with tile models against flat timing
# ---------------------------------------------------------------------------

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] own_checks_lib.tcl]
set check::prefix flat_timing

# Corners and limit
set corners     {slow fast}
set share       0.03
set tile_module fdmt_tile

# Input of one corner
proc corner_input {name corner {default ""}} {
    return [check::env ${name}_[string toupper $corner] [check::env $name $default]]
}

# ---------------------------------------------------------------------------
# Session of one design and corner
# ---------------------------------------------------------------------------

# Constrained slack in ns
proc slack_value {text} {
    if {[string is double -strict $text] && abs($text) < 1e20} {
        return $text
    }
    return ""
}

# Loads beyond a tile pin
proc beyond_pins {tile_pin tile} {
    set net [$tile_pin net]
    if {$net eq "NULL" || $net eq ""} {
        set term [$tile_pin term]
        if {$term ne "NULL" && $term ne ""} {
            set net [$term net]
        }
    }
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    set direction [get_property $tile_pin direction]
    set found     {}
    set iterator  [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
        set name [get_full_name $pin]
        set inside [string match "$tile/*" $name]
        if {$direction eq "input" && $inside && [$pin is_load]} {
            lappend found $pin
        } elseif {$direction eq "output" && !$inside && [$pin is_load]} {
            lappend found $pin
        }
    }
    $iterator finish
    return $found
}

# The driver starts this script again in sta with FLAT_PART set, once for
# each design and corner, and each session writes a table of the tile pins.
proc run_session {part corner out} {
    global tile_module
    set sdc         [check::env FLAT_SDC constraints/fdmt_top_func.sdc]
    set top_netlist [check::env TOP_NETLIST build/fdmt_top/8_final.v]
    set top_spef    [corner_input TOP_SPEF $corner]
    if {$top_spef eq ""} {
        check::fail "no top SPEF (TOP_SPEF)"
    }
    uplevel #0 {source flow/lib/platform.tcl}

    # Design of the session
    if {$part eq "flat"} {
        set tile_netlist [check::env TILE_NETLIST build/fdmt_tile/8_final.v]
        set tile_spef    [check::need_file [corner_input TILE_SPEF $corner] "tile SPEF (TILE_SPEF)"]
        check::load_flat $corner $top_netlist $tile_netlist $top_spef [lrepeat 4 $tile_spef] $sdc
    } else {
        set tile_lib [check::need_file [corner_input TILE_LIB $corner build/fdmt_tile/${tile_module}_$corner.lib] "tile Liberty"]
        check::read_libraries $corner [check::top_srams]
        read_liberty -corner $corner $tile_lib
        read_verilog [check::need_file $top_netlist "top netlist"]
        link_design fdmt_top
        foreach tile $check::top_tiles {
            set inst [sta::find_instance $tile]
            if {$inst eq "NULL" || $inst eq "" || ![$inst is_leaf] || [[$inst cell] name] ne $tile_module} {
                check::fail "$tile is not an instance of the Liberty cell $tile_module in the model session"
            }
        }
        check::read_constraints $sdc
        if {$top_spef ne "none"} {
            check::read_spef_checked $top_spef
        }
    }

    # Parasitics of every driven net
    lassign [check::unannotated] missing examples partial joined
    set annotation "$missing driven nets without parasitics, $partial partly annotated, $joined on abutted tile pins"
    if {$top_spef ne "none" && ($missing || $partial)} {
        check::fail "$part $corner: parasitics incomplete: $annotation (e.g. $examples)"
    }

    sta::worst_slack_cmd max
    set handle [open $out.tmp w]
    puts $handle [list annotation $annotation]

    # Port budget reference pins
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set pin     $::clock_arrival::chosen($key)
            set latency [check::clock_latency $pin [lindex [split $key ,] 0]]
            set mean    ""
            if {[llength $latency]} {
                set mean [format %.3f [check::nanoseconds [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]]]
            }
            puts $handle [list reference [lindex [split $key ,] 0] [get_full_name $pin] $mean]
        }
    }

    # Sides to time
    set sides [check::env FLAT_SIDES [expr {$corner eq "slow" ? "max" : "min"}]]

    # clk and cfg_clk share no period, and every path search would warn again.
    suppress_msg 1010

    set pins 0
    foreach tile $check::top_tiles {
        set inst     [sta::find_instance $tile]
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin  [$iterator next]
            set name [get_full_name $pin]

            # The model writes the supplies as plain input pins.
            if {[$pin is_pwr_gnd] || [regexp {/(VDD|VSS)$} $name]} continue

            # Clock pins
            if {$part eq "flat"} {
                set points [beyond_pins $pin $tile]
            } else {
                set points [list $pin]
            }
            set clock 0
            foreach point $points {
                if {[sta::is_clock $point]} {
                    set clock 1
                }
            }

            # The worst slack is found path by path, because the slack
            # property of a pin away from the endpoints keeps some clock
            # reconvergence pessimism that report_checks removes.
            set slacks {max "" min ""}
            if {!$clock} {
                foreach side $sides {
                    set worst ""
                    foreach path_end [find_timing_paths -through $pin -path_delay $side -sort_by_slack] {
                        set slack [slack_value [check::nanoseconds [$path_end slack]]]
                        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                            set worst $slack
                        }
                    }
                    dict set slacks $side $worst
                }
            }
            puts $handle [list pin $name [dict get $slacks max] [dict get $slacks min] $clock [llength $points]]
            incr pins
        }
        $iterator finish
    }
    close $handle
    file rename -force $out.tmp $out
    check::say "$part $corner: $pins tile pins written to $out ($annotation)"
    exit 0
}

# ---------------------------------------------------------------------------
# Driver
# ---------------------------------------------------------------------------

# Table of one session
proc read_table {file} {
    set table [dict create pins {} reference {} annotation ""]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        switch [lindex $line 0] {
            pin {
                lassign $line - name setup hold clock points
                dict set table pins $name [list $setup $hold $clock $points]
            }
            reference {
                dict lappend table reference [lrange $line 1 end]
            }
            annotation {
                dict set table annotation [lindex $line 1]
            }
        }
    }
    close $handle
    return $table
}

# Slack column
proc slack_text {value} {
    if {$value eq ""} {
        return "   -   "
    }
    return [format %7.3f $value]
}

set failed [catch {
    # Run as a session
    set part [check::env FLAT_PART]
    if {$part ne ""} {
        if {$part ni {flat model}} {
            check::fail "FLAT_PART is '$part', not flat or model"
        }
        run_session $part [check::env FLAT_CORNER slow] [check::env FLAT_OUT]
    }

    # Inputs
    set sdc          [check::need_file [check::env FLAT_SDC constraints/fdmt_top_func.sdc] "SDC"]
    set top_netlist  [check::need_file [check::env TOP_NETLIST build/fdmt_top/8_final.v] "top netlist"]
    set tile_netlist [check::need_file [check::env TILE_NETLIST build/fdmt_tile/8_final.v] "tile netlist"]
    set work         [check::env FLAT_WORK build/own_checks/flat_timing]
    set listed       [check::env FLAT_LIST 10]
    set threads      [check::env OWN_CHECKS_THREADS 3]
    set jobs         [check::env FLAT_JOBS 3]

    # A top SPEF of none times the top without its wires, and the verdict
    # says so.
    set no_top_wires 0
    foreach corner $corners {
        set top_spef [corner_input TOP_SPEF $corner]
        if {$top_spef eq "none"} {
            set no_top_wires 1
        } else {
            check::need_file $top_spef "top SPEF (TOP_SPEF) at $corner"
        }
        check::need_file [corner_input TILE_SPEF $corner] "tile SPEF (TILE_SPEF) at $corner"
        check::need_file [corner_input TILE_LIB $corner build/fdmt_tile/${tile_module}_$corner.lib] "tile Liberty at $corner"
    }
    if {![string is integer -strict $listed] || $listed < 1} {
        check::fail "FLAT_LIST is '$listed', not a positive integer"
    }
    if {![string is integer -strict $jobs] || $jobs < 1} {
        check::fail "FLAT_JOBS is '$jobs', not a positive integer"
    }
    file mkdir $work

    # -----------------------------------------------------------------------
    # Sessions
    # -----------------------------------------------------------------------

    # Session queue
    set session_threads [expr {max(1, $threads / $jobs)}]
    set queue {}
    foreach corner $corners {
        foreach part {flat model} {
            lappend queue [list $part $corner]
        }
    }

    set running  {}
    set tables   {}
    set failures {}
    while {[llength $queue] || [dict size $running]} {
        # Start sessions
        while {[llength $queue] && [dict size $running] < $jobs} {
            set queue [lassign $queue job]
            lassign $job part corner
            set out         [file join $work ${part}_$corner.tbl]
            set log         [file join $work ${part}_$corner.log]
            set status_file [file join $work ${part}_$corner.rc]
            file delete -force $out $status_file
            set ::env(FLAT_PART)   $part
            set ::env(FLAT_CORNER) $corner
            set ::env(FLAT_OUT)    $out
            set command "sta -no_init -no_splash -exit -threads $session_threads [list $script_file] > [list $log] 2>&1; echo \$? > [list $status_file]"
            exec sh -c $command &
            unset ::env(FLAT_PART) ::env(FLAT_CORNER) ::env(FLAT_OUT)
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
            lassign $job part corner
            set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
            if {$status ne "0" || ![file readable $out]} {
                lappend failures "the $part session at $corner failed (exit $status) after [format %.0f $seconds] s (log $log):\n[exec tail -5 $log]"
                set queue {}
                continue
            }
            check::say [format "session %-5s %-4s %5.0f s, %d threads  %s" $part $corner $seconds $session_threads $log]
            dict set tables $part,$corner [read_table $out]
        }
    }

    if {[llength $failures]} {
        check::fail [join $failures \n]
    }

    # Period of clk
    set period ""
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

    # Same pins in every session
    set flat_pins [dict keys [dict get $tables flat,slow pins]]
    foreach key [dict keys $tables] {
        set names [dict keys [dict get $tables $key pins]]
        if {[lsort $names] ne [lsort $flat_pins]} {
            check::fail "the sessions list different tile pins ($key: [llength $names], flat slow: [llength $flat_pins])"
        }
    }
    if {![llength $flat_pins]} {
        check::fail "no tile pin found"
    }

    # Setup at slow and hold at fast are judged. The other two pairs are
    # only reported, when FLAT_SIDES asks for them.
    set comparisons {
        {setup slow 0 judged}
        {hold  fast 1 judged}
        {setup fast 0 info}
        {hold  slow 1 info}
    }

    # Slack pairs of each pin
    set rows          {}
    set one_sided     {}
    set clocks        0
    set unconstrained 0
    set worst_info    {}
    foreach name [lsort -dictionary $flat_pins] {
        set is_clock 0
        foreach key [dict keys $tables] {
            if {[lindex [dict get $tables $key pins $name] 2]} {
                set is_clock 1
            }
        }
        if {$is_clock} {
            incr clocks
            continue
        }
        set row [list $name]
        set constrained 0
        foreach comparison $comparisons {
            lassign $comparison kind corner index use
            set flat  [lindex [dict get $tables flat,$corner pins $name] $index]
            set model [lindex [dict get $tables model,$corner pins $name] $index]
            set diff  ""
            if {$flat ne "" && $model ne ""} {
                set diff [expr {$model - $flat}]
                set constrained 1
            } elseif {$flat ne "" || $model ne ""} {
                set constrained 1
                if {$use eq "judged"} {
                    lappend one_sided [format "%s %s at %s: flat %s, model %s" $name $kind $corner \
                        [string trim [slack_text $flat]] [string trim [slack_text $model]]]
                }
            }
            lappend row $flat $model $diff
            if {$use eq "info" && $diff ne ""} {
                dict lappend worst_info "$kind $corner" [expr {abs($diff)}]
            }
        }
        if {!$constrained} {
            incr unconstrained
            continue
        }
        lappend rows $row
    }

    # Worst judged disagreement of each pin
    set ranked {}
    foreach row $rows {
        set worst ""
        foreach {offset} {3 6} {
            set diff [lindex $row $offset]
            if {$diff ne "" && ($worst eq "" || abs($diff) > $worst)} {
                set worst [expr {abs($diff)}]
            }
        }
        if {$worst ne ""} {
            lappend ranked [list $worst {*}$row]
        }
    }
    if {![llength $ranked]} {
        check::fail "no tile pin has a constrained path in both the flat and the model timing"
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set worst  [lindex $ranked 0 0]
    set over   {}
    foreach item $ranked {
        if {[lindex $item 0] > $limit + 1e-9} {
            lappend over [lindex $item 1]
        }
    }

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    check::say "flat  $top_netlist + $tile_netlist, SPEF [corner_input TOP_SPEF slow] + [corner_input TILE_SPEF slow] at u_tile0..3"
    check::say "model $top_netlist + [corner_input TILE_LIB slow build/fdmt_tile/${tile_module}_slow.lib] / [corner_input TILE_LIB fast build/fdmt_tile/${tile_module}_fast.lib]"
    check::say "mode func ($sdc), limit 3% of $period ns = [format %.3f $limit] ns"
    foreach key [lsort [dict keys $tables]] {
        set references [dict get $tables $key reference]
        check::say "  $key: [dict get $tables $key annotation]; port budgets from [join [lmap r $references {format "%s %s (%s ns)" {*}$r}] {, }]"
    }
    check::say "tile pins [llength $flat_pins]: [llength $ranked] compared, $clocks clock pins and $unconstrained unconstrained on both sides left out"
    dict for {label values} $worst_info {
        check::say [format "  for information, %s: worst disagreement %.3f ns" $label [tcl::mathfunc::max {*}$values]]
    }
    check::say "worst ports (slack in ns; diff = model - flat):"
    check::say [format "  %-36s %23s   %23s" "" "setup at slow" "hold at fast"]
    check::say [format "  %-36s %7s %7s %7s   %7s %7s %7s" pin flat model diff flat model diff]
    foreach item [lrange $ranked 0 [expr {$listed - 1}]] {
        lassign $item - name setup_flat setup_model setup_diff hold_flat hold_model hold_diff
        check::say [format "  %-36s %s %s %s   %s %s %s" $name \
            [slack_text $setup_flat] [slack_text $setup_model] [slack_text $setup_diff] \
            [slack_text $hold_flat] [slack_text $hold_model] [slack_text $hold_diff]]
    }
    check::say [format "worst disagreement %.3f ns at %s" $worst [lindex $ranked 0 1]]

    # -----------------------------------------------------------------------
    # Verdict
    # -----------------------------------------------------------------------

    set faults {}
    if {[llength $over]} {
        lappend faults "[llength $over] tile pins disagree by more than [format %.3f $limit] ns: [lrange $over 0 9][expr {[llength $over] > 10 ? " ..." : ""}]"
    }
    if {[llength $one_sided]} {
        lappend faults "[llength $one_sided] judged slacks are constrained on one side only, e.g. [join [lrange $one_sided 0 4] {; }]"
    }
    if {[llength $faults]} {
        foreach fault $faults {
            check::say "fault: $fault"
        }
        check::fail [format "%d fault(s); worst disagreement %.3f ns against %.3f ns" [llength $faults] $worst $limit]
    }
    set note ""
    if {$no_top_wires} {
        set note " (WITHOUT the top's wires: TOP_SPEF=none, not a sign-off result)"
    }
    check::pass [format "worst disagreement %.3f ns at %s, within %.3f ns%s" $worst [lindex $ranked 0 1] $limit $note]
} message]

if {$failed} {
    check::fail "tool error: $message"
}
