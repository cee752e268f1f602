# ---------------------------------------------------------------------------
# reset_order.tcl
# Order of a falling configuration reset at the holding registers' clock gate
# ---------------------------------------------------------------------------
#
# The register port's holding gate opens only for a transfer that begins
# outside the configuration reset. When the reset falls it clears the
# port's flops, whose outputs then allow a transfer, and it closes the
# gate's enable directly. The enable stays low only if the direct path
# reaches the gate where both meet before any cleared flop's path does.
#
# For each corner a session times the top's final database with the own
# checks' extraction, the functional constraints and test_mode at 0. Every
# path from the falling reset port to the gate's enable through a flop's
# clear arc is followed from the reset net's driver, past the flop, to the
# first cell that also takes the reset net (directly or through buffers and
# inverters). Its lead is the earliest arrival of the cleared flop's change
# at that cell less the latest arrival of the reset itself, both counted
# from the driver, with the constraints' derates. Every lead must be above
# zero at every corner.
#
# RESET_ORDER_SDF names an SDF file whose delays are annotated over the
# extraction's, for the check's bad input.

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] own_checks_lib.tcl]
set check::prefix reset_order

set corners    {slow fast}
set reset_port cfg_rst_n
set reset_net  cfg_sync_rst_n
set gate_pin   u_reg_port.u_hold_gate.u_cell/GATE

# ---------------------------------------------------------------------------
# Session of one corner
# ---------------------------------------------------------------------------

# Arrival (ns) and edge at each pin of the data part of the one path that
# report_checks gives, from the start to the data arrival time
proc path_arrivals {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full -fields {input_pins} -digits 4
    set text [sta::redirect_string_end]
    if {[regexp {No paths found} $text]} {
        return {}
    }
    set arrivals [dict create]
    set body 0
    foreach line [split $text \n] {
        set trimmed [string trim $line]
        if {!$body} {
            set body [regexp {^-+$} $trimmed]
            continue
        }
        if {[regexp {data arrival time$} $trimmed]} {
            return $arrivals
        }
        if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)$} $trimmed -> delay time edge pin cell]} {
            if {$cell ni {in out}} {
                dict set arrivals $pin [list $time $edge]
            }
        } elseif {![regexp {^(-?[0-9.]+\s+)?-?[0-9.]+\s+([v^]\s+)?(clock |input external delay)} $trimmed]} {
            check::fail "unparsed line in the path report: '$line'"
        }
    }
    check::fail "the path report ends before its data arrival time:\n$text"
}

# Input pins of an instance
proc input_pins {instance} {
    set pins {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        lappend pins $pin
    }
    return $pins
}

# Net of a pin, by name
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [get_full_name $net]
}

# Whether a pin takes the reset net, directly or through a chain of
# single-input cells
proc takes_reset {pin reset_net} {
    for {set step 0} {$step < 10} {incr step} {
        set net [pin_net $pin]
        if {$net eq ""} {
            return 0
        }
        if {$net eq $reset_net} {
            return 1
        }
        set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set inputs [input_pins [get_cells -of_objects [lindex $drivers 0]]]
        if {[llength $inputs] != 1} {
            return 0
        }
        set pin [lindex $inputs 0]
    }
    return 0
}

proc run_session {corner out} {
    global reset_port reset_net gate_pin
    uplevel #0 {source flow/lib/platform.tcl}
    set database [check::need_file [check::env TOP_DB build/fdmt_top/8_final.odb] "top database"]
    set tile_lib [check::need_file [check::env TILE_LIB_[string toupper $corner] build/fdmt_tile/fdmt_tile_$corner.lib] "tile Liberty"]
    set spef     [check::need_file [check::env TOP_SPEF_[string toupper $corner]] "top SPEF"]
    set sdc      [check::env RESET_ORDER_SDC constraints/fdmt_top_func.sdc]
    check::read_libraries $corner [check::top_srams]
    read_liberty -corner $corner $tile_lib
    read_db $database
    check::read_constraints $sdc
    check::read_spef_checked $spef

    # Bad input: delays annotated over the extraction's
    set sdf [check::env RESET_ORDER_SDF]
    if {$sdf ne ""} {
        read_sdf [check::need_file $sdf "SDF"]
    }

    # Function mode, with the reset port's paths timed early as well, and
    # paths through the flops' clear arcs
    set_case_analysis 0 [get_ports test_mode]
    unset_path_exceptions -hold -from [get_ports $reset_port]
    set ::sta_preset_clear_arcs_enabled 1
    suppress_msg 1010

    set gate [get_pins -quiet $gate_pin]
    if {$gate eq ""} {
        check::fail "no pin $gate_pin"
    }

    # The synchronized reset net and its driver, the point from which both
    # sides are counted
    if {[get_nets -quiet $reset_net] eq ""} {
        check::fail "no net $reset_net"
    }
    set drivers [get_pins -quiet -of_objects [get_nets $reset_net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        check::fail "$reset_net has [llength $drivers] drivers"
    }
    set driver [get_full_name [lindex $drivers 0]]

    # Clear and set pins on that net, directly or behind buffers and
    # inverters; the synchronizer's own clear pins lie before the net
    set clear_pins {}
    set nets [list $reset_net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
            set name [get_full_name $load]
            if {[regexp {/(RESET_B|SET_B)$} $name]} {
                lappend clear_pins $name
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[llength [input_pins $cell]] != 1} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [pin_net $output]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }

    # Those flops with a path to the gate, as {clear_pin pins_after_the_flop}
    set cleared [dict create]
    foreach clear_pin $clear_pins {
        set ends [find_timing_paths -fall_from [get_ports $reset_port] -through [get_pins $clear_pin] \
            -to $gate -path_delay min]
        if {![llength $ends]} continue
        set names [lreverse [lmap pin [[[lindex $ends 0] path] pins] {get_full_name $pin}]]
        set index [lsearch -exact $names $clear_pin]
        regexp {^(.*)/[^/]+$} $clear_pin -> flop
        if {$index < 0 || ![string match "$flop/*" [lindex $names [expr {$index + 1}]]]} {
            check::fail "$corner: the path through $clear_pin does not pass the flop's clear arc"
        }
        dict set cleared $flop [list $clear_pin [lrange $names [expr {$index + 2}] end]]
    }
    check::say "$corner: [llength $clear_pins] clear pins on $reset_net, [dict size $cleared] of them on a path to the gate"
    if {![dict size $cleared]} {
        check::fail "$corner: no path from the falling $reset_port through the clear arc of a flop on $reset_net to $gate_pin"
    }

    set handle [open $out.tmp w]
    dict for {flop info} $cleared {
        lassign $info clear_pin after

        # First cell after the flop that also takes the reset
        set meet ""
        foreach name $after {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "input"} continue
            foreach other [input_pins [get_cells -of_objects $pin]] {
                if {[get_full_name $other] eq $name} continue
                if {[takes_reset $other $reset_net]} {
                    set meet [list $name [get_full_name $other]]
                    break
                }
            }
            if {$meet ne ""} break
        }
        if {$meet eq ""} {
            check::fail "$corner: the path through $clear_pin reaches $gate_pin with no cell that takes the reset net $reset_net"
        }
        lassign $meet meet_cleared meet_direct

        set early [path_arrivals -fall_from [get_ports $reset_port] -through [get_pins $clear_pin] \
            -through [get_pins $meet_cleared] -to $gate -path_delay min]
        set late  [path_arrivals -fall_from [get_ports $reset_port] -through [get_pins $meet_direct] \
            -to $gate -path_delay max]
        foreach {side arrivals pin} [list early $early $meet_cleared late $late $meet_direct] {
            foreach need [list $driver $pin] {
                if {![dict exists $arrivals $need]} {
                    check::fail "$corner: the $side path to $gate_pin has no arrival at $need"
                }
            }
        }
        if {[lindex [dict get $late $driver] 1] ne "v"} {
            check::fail "$corner: the reset net's driver $driver does not fall on the direct path"
        }
        set cleared_time [expr {[lindex [dict get $early $meet_cleared] 0] - [lindex [dict get $early $driver] 0]}]
        set direct_time  [expr {[lindex [dict get $late $meet_direct] 0] - [lindex [dict get $late $driver] 0]}]
        puts $handle [list lead $flop $driver $meet_cleared $meet_direct \
            [format %.4f $cleared_time] [format %.4f $direct_time] [format %.4f [expr {$cleared_time - $direct_time}]]]
    }
    close $handle
    file rename -force $out.tmp $out
    exit 0
}

# ---------------------------------------------------------------------------
# Driver
# ---------------------------------------------------------------------------

set failed [catch {
    set corner [check::env RESET_ORDER_CORNER]
    if {$corner ne ""} {
        run_session $corner [check::env RESET_ORDER_OUT]
    }

    set work [check::env RESET_ORDER_WORK build/own_checks/reset_order]
    file mkdir $work
    set rows {}
    foreach corner $corners {
        set out [file join $work $corner.tbl]
        set log [file join $work $corner.log]
        file delete -force $out
        set ::env(RESET_ORDER_CORNER) $corner
        set ::env(RESET_ORDER_OUT)    $out
        set status [catch {exec openroad -no_init -no_splash -exit -threads 2 $script_file > $log 2>@1}]
        unset ::env(RESET_ORDER_CORNER) ::env(RESET_ORDER_OUT)
        if {$status || ![file readable $out]} {
            check::fail "the $corner session failed (log $log):\n[exec tail -5 $log]"
        }
        set handle [open $out]
        foreach line [split [string trim [read $handle]] \n] {
            if {[lindex $line 0] ne "lead" || [llength $line] != 8} {
                close $handle
                check::fail "unparsed line in $out: $line"
            }
            lappend rows [list $corner {*}[lrange $line 1 end]]
        }
        close $handle
    }

    check::say "top [check::env TOP_DB build/fdmt_top/8_final.odb], falling $reset_port, gate enable $gate_pin"
    check::say [format "  %-7s %-38s %-12s %8s %8s %8s" corner "cleared flop" "meets at" cleared direct lead]
    set worst ""
    set short {}
    foreach row $rows {
        lassign $row corner flop driver meet_cleared meet_direct cleared_time direct_time lead
        check::say [format "  %-7s %-38s %-12s %8.3f %8.3f %8.3f" $corner $flop $meet_cleared $cleared_time $direct_time $lead]
        if {$worst eq "" || $lead < [lindex $worst 0]} {
            set worst [list $lead $flop $corner]
        }
        if {$lead <= 0} {
            lappend short "$flop at $corner ([format %.3f $lead] ns)"
        }
    }
    if {![llength $rows]} {
        check::fail "no cleared flop was timed"
    }
    if {[llength $short]} {
        check::fail "the reset does not lead at the gate: [join $short {, }]"
    }
    check::pass [format "the reset leads every cleared flop at the gate by at least %.3f ns (%s at %s)" {*}$worst]
} message]

if {$failed} {
    check::fail "tool error: $message"
}
