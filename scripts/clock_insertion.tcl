# ---------------------------------------------------------------------------
# clock_insertion.tcl
# Clock insertion delay and skew of the tile and top
# ---------------------------------------------------------------------------

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] own_checks_lib.tcl]
set check::prefix clock_insertion

# Inputs
set mode   [check::env CLOCK_MODE tile]
set corner [check::env CLOCK_CORNER slow]
set worst  [check::env CLOCK_WORST 5]

set clock_name clk

# Window and skew in ns
set targets {
    tile {1.8 2.4 0.5}
    hier {""  5.1 0.8}
}

set failed [catch {
    if {![dict exists $targets $mode]} {
        check::fail "CLOCK_MODE is '$mode', not tile or hier"
    }
    if {![string is integer -strict $worst] || $worst < 1} {
        check::fail "CLOCK_WORST is '$worst', not a positive integer"
    }
    lassign [dict get $targets $mode] low_ns high_ns skew_ns

    # Tool of the mode
    set from_db [expr {$mode eq "tile" && [check::env CLOCK_NETLIST] eq ""}]
    if {!$from_db && [check::in_openroad]} {
        check::rerun_in_sta $script_file
    }
    if {$from_db && ![check::in_openroad]} {
        check::fail "a database input needs openroad; give CLOCK_NETLIST and CLOCK_SPEF to run in sta"
    }
    source flow/lib/platform.tcl

    # -----------------------------------------------------------------------
    # Design
    # -----------------------------------------------------------------------

    if {$mode eq "tile"} {
        set sdc [check::env CLOCK_SDC constraints/fdmt_tile_func.sdc]
        if {$from_db} {
            set db_file [check::need_file [check::env CLOCK_DB build/fdmt_tile/8_final.odb] "database"]
            check::read_libraries $corner {}
            read_db $db_file
            check::read_constraints $sdc
            source $rc_script
            set block [ord::get_db_block]

            set db_spef [check::env CLOCK_DB_SPEF]
            if {$db_spef ne ""} {
                check::read_spef_checked $db_spef
                set wires "SPEF $db_spef"
            } else {
                set routed 0
                foreach net [$block getNets] {
                    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                        incr routed
                    }
                }
                if {$routed} {
                    # Extraction alone leaves the timing without wire loads,
                    # so the SPEF is written and read back.
                    define_process_corner -ext_model_index 0 $corner
                    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
                    set spef_file [file join [check::env TMPDIR /tmp] clock_insertion_[pid].spef]
                    write_spef $spef_file
                    set read_failed [catch {check::read_spef_checked $spef_file} message]
                    file delete -force $spef_file
                    if {$read_failed} {
                        error $message
                    }
                    set wires "extracted (OpenRCX, $routed routed nets)"
                } else {
                    estimate_parasitics -placement
                    set wires "ESTIMATED from the placement (the database is not routed)"
                }
            }
            set source_text "$db_file ([$block getName])"
        } else {
            set netlist [check::env CLOCK_NETLIST]
            set spef    [check::env CLOCK_SPEF]
            check::load_level $corner fdmt_tile $netlist [check::need_file $spef "tile SPEF (CLOCK_SPEF)"] $sdc {}
            set wires       "SPEF $spef"
            set source_text "$netlist"
        }
    } else {
        set sdc          [check::env CLOCK_SDC constraints/fdmt_top_func.sdc]
        set top_netlist  [check::env TOP_NETLIST build/fdmt_top/8_final.v]
        set tile_netlist [check::env TILE_NETLIST build/fdmt_tile/8_final.v]
        set top_spef     [check::need_file [check::env TOP_SPEF] "top SPEF (TOP_SPEF)"]
        set tile_spefs   {}
        foreach n {0 1 2 3} {
            lappend tile_spefs [check::need_file [check::env TILE_SPEF_$n [check::env TILE_SPEF]] "tile SPEF (TILE_SPEF)"]
        }
        check::load_flat $corner $top_netlist $tile_netlist $top_spef $tile_spefs $sdc
        set wires       "SPEF $top_spef, tiles [lsort -unique $tile_spefs]"
        set source_text "$top_netlist with $tile_netlist flat"
    }

    # Parasitics of every driven net
    lassign [check::unannotated] missing examples partial joined
    if {$missing || $partial} {
        check::fail "parasitics incomplete: $missing driven nets without parasitics (e.g. $examples), $partial partly annotated"
    }
    if {$joined} {
        check::say "$joined drivers reach abutted tile pins, whose top nets have no parasitics"
    }

    # Propagated clock
    set clock [sta::find_clock $clock_name]
    if {$clock eq "NULL" || $clock eq ""} {
        check::fail "$sdc defines no clock $clock_name"
    }
    if {![$clock is_propagated]} {
        check::fail "clock $clock_name is not propagated"
    }
    sta::worst_slack_cmd max

    # -----------------------------------------------------------------------
    # Sinks
    # -----------------------------------------------------------------------

    # Latency at the clk port
    set port [sta::find_pin $clock_name]
    if {$port eq "NULL" || $port eq ""} {
        check::fail "the design has no port $clock_name"
    }
    set port_latency [check::clock_latency $port $clock_name]
    if {![llength $port_latency]} {
        check::fail "clock $clock_name has no arrival at its own port"
    }
    set port_mean [expr {([lindex $port_latency 0] + [lindex $port_latency 1]) / 2}]

    # Register clock pins by kind
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $cell]} {
            dict set sinks $pin sram
        } elseif {[string match sg13g2_* $cell]} {
            dict set sinks $pin flop
        } else {
            dict set sinks $pin macro
        }
    }
    foreach pin [all_registers -level_sensitive -clock_pins] {
        if {![dict exists $sinks $pin]} {
            dict set sinks $pin latch
        }
    }

    # all_registers can miss SRAM clock pins, so the clock inputs of every
    # SRAM are added at the top.
    if {$mode eq "hier"} {
        foreach inst [get_cells -hierarchical *] {
            if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {![dict exists $sinks $pin] && [sta::is_clock $pin]} {
                    dict set sinks $pin sram
                }
            }
        }
    }

    # A sink's insertion is the mean of its early and late arrival, less the
    # same mean at the port. The early and late extremes are only reported.
    set judged      {}
    set counted     [dict create flop 0 latch 0 sram 0 macro 0]
    set other_clock 0
    set unclocked   {}
    set latch_times {}
    dict for {pin kind} $sinks {
        set name    [get_full_name $pin]
        set latency [check::clock_latency $pin $clock_name]
        if {![llength $latency]} {
            set clocks [check::clocks_at $pin]
            if {[llength $clocks]} {
                incr other_clock
            } elseif {$kind in {flop sram}} {
                lappend unclocked $name
            }
            continue
        }
        lassign $latency early late
        set early [expr {$early - $port_mean}]
        set late  [expr {$late - $port_mean}]
        set mean  [expr {($early + $late) / 2}]
        if {![string is double -strict $mean]} {
            check::fail "unparsed latency '$mean' at $name"
        }
        dict incr counted $kind
        if {$kind eq "latch"} {
            lappend latch_times [list [check::nanoseconds $mean] $name]
            continue
        }
        if {$kind eq "macro"} continue
        if {$kind eq "sram" && $mode eq "tile"} continue
        lappend judged [list [check::nanoseconds $mean] $name $kind [check::nanoseconds $early] [check::nanoseconds $late]]
    }
    if {![llength $judged]} {
        check::fail "no flop is reached by clock $clock_name"
    }

    # Earliest and latest sinks
    set judged    [lsort -real -index 0 $judged]
    set first     [lindex $judged 0]
    set last      [lindex $judged end]
    set min_ns    [lindex $first 0]
    set max_ns    [lindex $last 0]
    set skew      [expr {$max_ns - $min_ns}]
    set early_min [tcl::mathfunc::min {*}[lmap item $judged {lindex $item 3}]]
    set late_max  [tcl::mathfunc::max {*}[lmap item $judged {lindex $item 4}]]

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    check::say "mode $mode, corner $corner, clock $clock_name from its port, $sdc"
    check::say "design $source_text"
    check::say "wires $wires"
    set judged_text "[dict get $counted flop] flops"
    if {$mode eq "hier"} {
        append judged_text " and [dict get $counted sram] SRAM clock pins"
    }
    check::say "sinks $judged_text judged; [dict get $counted latch] latches and [dict get $counted macro] other macro pins not judged; $other_clock registers on other clocks only"
    check::say [format "insertion min %.3f ns  %s" $min_ns [lindex $first 1]]
    check::say [format "insertion max %.3f ns  %s" $max_ns [lindex $last 1]]
    check::say [format "skew %.3f ns (max minus min)" $skew]
    check::say [format "with derates: earliest early %.3f ns, latest late %.3f ns" $early_min $late_max]
    if {[llength $latch_times]} {
        set latch_times [lsort -real -index 0 $latch_times]
        check::say [format "latches (not judged): %.3f to %.3f ns" [lindex $latch_times 0 0] [lindex $latch_times end 0]]
    }

    # Extremes by group
    if {$mode eq "hier"} {
        set groups {}
        foreach item $judged {
            lassign $item time name kind
            if {$kind eq "sram"} {
                set group SRAMs
            } elseif {[regexp {^(u_tile\d)/} $name -> tile]} {
                set group $tile
            } else {
                set group top
            }
            dict lappend groups $group $time
        }
        foreach group [lsort [dict keys $groups]] {
            set times [dict get $groups $group]
            check::say [format "  %-8s %6d sinks  %.3f to %.3f ns" $group [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }

    check::say "earliest sinks:"
    foreach item [lrange $judged 0 [expr {$worst - 1}]] {
        check::say [format "  %.3f ns  %s" [lindex $item 0] [lindex $item 1]]
    }
    check::say "latest sinks:"
    foreach item [lreverse [lrange $judged end-[expr {$worst - 1}] end]] {
        check::say [format "  %.3f ns  %s" [lindex $item 0] [lindex $item 1]]
    }

    # -----------------------------------------------------------------------
    # Verdict
    # -----------------------------------------------------------------------

    # Sinks without a clock
    set faults {}
    if {[llength $unclocked]} {
        lappend faults "[llength $unclocked] flops or SRAMs have no clock, e.g. [lrange $unclocked 0 4]"
    }

    # Window
    if {$low_ns ne ""} {
        set below 0
        foreach item $judged {
            if {[lindex $item 0] < $low_ns} { incr below }
        }
        if {$below} {
            lappend faults [format "%d sinks arrive before %.1f ns, earliest %.3f ns at %s" $below $low_ns $min_ns [lindex $first 1]]
        }
    }

    set above 0
    foreach item $judged {
        if {[lindex $item 0] > $high_ns} { incr above }
    }
    if {$above} {
        lappend faults [format "%d sinks arrive after %.1f ns, latest %.3f ns at %s" $above $high_ns $max_ns [lindex $last 1]]
    }

    # Skew
    if {$skew > $skew_ns} {
        lappend faults [format "skew %.3f ns exceeds %.1f ns" $skew $skew_ns]
    }

    set window [expr {$low_ns eq "" ? "at most $high_ns ns" : "$low_ns to $high_ns ns"}]
    if {[llength $faults]} {
        foreach fault $faults {
            check::say "fault: $fault"
        }
        check::fail "[llength $faults] fault(s) against $window, skew $skew_ns ns"
    }
    check::pass [format "%.3f to %.3f ns, skew %.3f ns (target %s, skew %s ns)" $min_ns $max_ns $skew $window $skew_ns]
} message]

if {$failed} {
    check::fail "tool error: $message"
}
