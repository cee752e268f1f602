# ---------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and stitching by location
# ---------------------------------------------------------------------------

# Plain flops and their scan twins. Synthesis maps only to these plain flops.
set scan_twin [dict create \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "port $name does not exist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    global scan_twin
    return [expr {[[$inst getMaster] getName] in [dict values $scan_twin]}]
}

# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the same connections. SCE joins the scan enable
# now, and SCD stays open until the chains are stitched after placement.
proc scan_replace_flops {} {
    global scan_twin scan_enable_port
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable [port_net $scan_enable_port]
    set replaced 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twin $plain]} continue
        set master [$db findMaster [dict get $scan_twin $plain]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr replaced
    }
    utl::info FLW 21 "$replaced flops replaced by scan flops"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port or net that a clock pin is reached from, through buffers,
# inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
                set input [$inst findITerm [expr {[string match *slgcp* $master] ? "CLK" : "A"}]]
                set next [$input getNet]
            }
        }
        if {$next eq "NULL"} {
            return [$net getName]
        }
        set net $next
    }
    return ""
}

# Within a band the chain runs west to east in columns, up one column and
# down the next, so that every chain enters west and leaves east.
proc column_order {flops column} {
    set order {}
    foreach flop $flops {
        lassign $flop inst x y
        set lane [expr {$x / $column}]
        set rise [expr {$lane % 2 ? -$y : $y}]
        lappend order [list $inst $lane $rise]
    }
    set order [lsort -integer -index 2 $order]
    return [lmap flop [lsort -integer -index 1 $order] {lindex $flop 0}]
}

# The latch is open while the launching clock is low, so the next flop
# takes the bit half a cycle later and tolerates the skew between them.
proc lockup_latch {name tail previous} {
    global scan_lockup_cell tie_high_cell
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set master [$db findMaster $scan_lockup_cell]
    if {$master eq "NULL"} {
        utl::error FLW 23 "lockup latch cell '$scan_lockup_cell' does not exist"
    }
    lassign [inst_centre $tail] x y
    set latch [odb::dbInst_create $block $master $name]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]

    set tie  [$db findMaster [lindex $tie_high_cell 0]]
    set suffix [string range $name [string length scan_lockup] end]
    set high [odb::dbInst_create $block $tie "scan_lockup_tie$suffix"]
    $high setLocation $x $y
    $high setPlacementStatus PLACED
    set reset [odb::dbNet_create $block "scan_lockup_reset$suffix"]
    [$high findITerm [lindex $tie_high_cell 1]] connect $reset
    [$latch findITerm RESET_B] connect $reset
    return $latch
}

# One chain from the net previous through the flops of order to its scan
# output
proc stitch_chain {chain order previous} {
    global scan_out_port scan_not_last scan_not_first scan_out_buffer
    set block [ord::get_db_block]
    set db    [ord::get_db]

    # A chain starts on a core clock flop. Its scan input has half the
    # period of the core clock, which a register port flop on cfg_clk
    # would receive as a crossing, with the clock's latency at the
    # port's side and none at its own (run 008: -1.136 ns).
    set head 0
    if {[info exists scan_not_first]} {
        set head [lsearch -not -regexp [lmap inst $order {$inst getName}] $scan_not_first]
    }
    if {$head > 0} {
        set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
    }

    # The flops of every other clock join the chain as one group where the
    # first of them lies, so that each clock is entered and left once.
    set clocks [lmap inst $order {clock_source [$inst findITerm CLK]}]
    if {[llength [lsort -unique $clocks]] > 1} {
        set main [lindex $clocks 0]
        set grouped {}
        set joined {}
        foreach inst $order clock $clocks {
            if {$clock eq $main} {
                lappend grouped $inst
            } elseif {$clock ni $joined} {
                lappend joined $clock
                foreach other $order other_clock $clocks {
                    if {$other_clock eq $clock} {
                        lappend grouped $other
                    }
                }
            }
        }
        set order $grouped
    }

    # A chain must not end on a synchronizer's first stage.
    if {$scan_not_last ne ""} {
        set tail [lindex $order end]
        if {[string match $scan_not_last [$tail getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 $tail]
        }
    }

    # Nor may it be the last flop of its clock, since the lockup latch
    # after it would be a second load of the first stage (run 038: stage 1
    # of the acknowledge synchronizer fed scan_lockup6_1).
    if {$scan_not_last ne ""} {
        for {set index 1} {$index < [llength $order] - 1} {incr index} {
            set inst [lindex $order $index]
            if {![string match $scan_not_last [$inst getName]]} continue
            set prior [lindex $order [expr {$index - 1}]]
            set clock [clock_source [$inst findITerm CLK]]
            set next  [clock_source [[lindex $order [expr {$index + 1}]] findITerm CLK]]
            if {$clock ne $next && [clock_source [$prior findITerm CLK]] eq $clock} {
                set order [lreplace $order [expr {$index - 1}] $index $inst $prior]
            }
        }
    }

    # Where the clock changes, a lockup latch on the launching clock
    set launch ""
    set before "NULL"
    set latches 0
    foreach inst $order {
        set clock [clock_source [$inst findITerm CLK]]
        if {$launch ne "" && $clock ne $launch} {
            set latch [lockup_latch "scan_lockup${chain}_$latches" $before $previous]
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$latch getName]"]
            [$latch findITerm Q] connect $previous
            utl::info FLW 24 "scan chain $chain: [$latch getName] from $launch to $clock after [$before getName]"
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
        set launch $clock
        set before $inst
    }

    set out [port_net "$scan_out_port\[$chain\]"]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }

    # A chain ends in a port buffer, or else in a lockup latch for the
    # first flop of the east neighbour.
    set tail [lindex $order end]
    if {[info exists scan_out_buffer]} {
        lassign [inst_centre $tail] x y
        set driver [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer$chain"]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $out
    } else {
        set latch [lockup_latch "scan_lockup$chain" $tail $previous]
        [$latch findITerm Q] connect $out
    }
    utl::info FLW 22 "scan chain $chain: [llength $order] flops, [$tail getName] last"
}

# The flops are cut into horizontal bands of equal count, one for each
# chain, and the chain whose pins sit lowest takes the lowest band. Chains
# that come in from a partition (scan_through_chains, from the pins of
# scan_through_instance) first take the scan_through_flops flops nearest
# their scan outputs, cut into bands the same way.
proc scan_stitch_chains {} {
    global scan_in_port scan_out_port scan_chains scan_column_um
    global scan_through_chains scan_through_instance scan_through_flops
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    set column [ord::microns_to_dbu $scan_column_um]

    # Chains through a partition
    set through {}
    if {[info exists scan_through_chains]} {
        set through $scan_through_chains
    }
    if {[llength $through]} {
        set partition [$block findInst $scan_through_instance]
        if {$partition eq "NULL"} {
            utl::error FLW 25 "scan partition $scan_through_instance does not exist"
        }
        set exits {}
        foreach chain $through {
            lappend exits [pin_centre [$block findBTerm "$scan_out_port\[$chain\]"]]
        }
        set nearest {}
        foreach flop $flops {
            lassign $flop inst x y
            set distance {}
            foreach exit $exits {
                lassign $exit ex ey
                lappend distance [expr {abs($x - $ex) + abs($y - $ey)}]
            }
            lappend nearest [list {*}$flop [tcl::mathfunc::min {*}$distance]]
        }
        set nearest [lsort -integer -index 3 $nearest]
        set count [expr {[llength $through] * $scan_through_flops}]
        set segment [lsort -integer -index 2 [lrange $nearest 0 $count-1]]
        set flops [lrange $nearest $count end]

        set pins {}
        foreach chain $through exit $exits {
            lappend pins [list $chain [lindex $exit 1]]
        }
        set pins [lsort -integer -index 1 $pins]
        set bands [llength $pins]
        for {set band 0} {$band < $bands} {incr band} {
            set chain [lindex $pins $band 0]

            # The partition's scan output leaves the port for the chain's
            # first top flop.
            set pin [$partition findITerm "$scan_out_port\[$chain\]"]
            set entry [odb::dbNet_create $block "scan_through$chain"]
            $pin disconnect
            $pin connect $entry

            set first [expr {$band * $count / $bands}]
            set last  [expr {($band + 1) * $count / $bands - 1}]
            stitch_chain $chain [column_order [lrange $segment $first $last] $column] $entry
        }
    }

    # Chains of the block's own flops
    set flops [lsort -integer -index 2 $flops]
    set pins {}
    foreach chain $scan_chains {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        lappend pins [list $chain [lindex [pin_centre $bterm] 1]]
    }
    set pins [lsort -integer -index 1 $pins]
    set count [llength $flops]
    set bands [llength $pins]
    for {set band 0} {$band < $bands} {incr band} {
        set chain [lindex $pins $band 0]
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]
        set order [column_order [lrange $flops $first $last] $column]
        stitch_chain $chain $order [port_net "$scan_in_port\[$chain\]"]
    }

    # The RTL drives the scan outputs low, and those drivers are now unloaded.
    eliminate_dead_logic
}
