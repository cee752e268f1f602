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

# The flops are cut into horizontal bands of equal count, one for each
# chain, and the chain whose pins sit lowest takes the lowest band. Within a
# band the chain runs west to east in columns, up one column and down the
# next, so that every chain enters west and leaves east.
proc scan_stitch_chains {} {
    global scan_enable_port scan_in_port scan_out_port scan_chains
    global scan_column_um scan_lockup_cell scan_not_last scan_not_first tie_high_cell
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    set flops [lsort -integer -index 2 $flops]

    set pins {}
    foreach chain $scan_chains {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        lappend pins [list $chain [lindex [pin_centre $bterm] 1]]
    }
    set pins [lsort -integer -index 1 $pins]

    set column [ord::microns_to_dbu $scan_column_um]
    set count  [llength $flops]
    set bands  [llength $pins]
    set lockup [$db findMaster $scan_lockup_cell]
    set port_buffer [$db findMaster sg13g2_buf_2]
    set tie    [$db findMaster [lindex $tie_high_cell 0]]

    for {set band 0} {$band < $bands} {incr band} {
        set chain [lindex $pins $band 0]
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]

        set order {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set lane [expr {$x / $column}]
            set rise [expr {$lane % 2 ? -$y : $y}]
            lappend order [list $inst $lane $rise]
        }
        set order [lsort -integer -index 2 $order]
        set order [lmap flop [lsort -integer -index 1 $order] {lindex $flop 0}]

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

        # A chain must not end on a synchronizer's first stage.
        if {$scan_not_last ne ""} {
            set tail [lindex $order end]
            if {[string match $scan_not_last [$tail getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $tail]
            }
        }

        set previous [port_net "$scan_in_port\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                $output connect $previous
            }
        }

        set out [port_net "$scan_out_port\[$chain\]"]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }

        set tail [lindex $order end]
        lassign [inst_centre $tail] x y
        if {$lockup eq "NULL"} {
            set driver [odb::dbInst_create $block $port_buffer "scan_out_buffer$chain"]
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            [$driver findITerm A] connect $previous
            [$driver findITerm X] connect $out
            utl::info FLW 22 "scan chain $chain: [llength $order] flops, [$tail getName] last"
            continue
        }

        # Lockup latch
        # The latch is open while the clock is low, so the east neighbour's
        # first flop takes the last bit half a cycle later and tolerates the
        # skew between the tiles.
        set latch [odb::dbInst_create $block $lockup "scan_lockup$chain"]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]

        set high [odb::dbInst_create $block $tie "scan_lockup_tie$chain"]
        $high setLocation $x $y
        $high setPlacementStatus PLACED
        set reset [odb::dbNet_create $block "scan_lockup_reset$chain"]
        [$high findITerm [lindex $tie_high_cell 1]] connect $reset
        [$latch findITerm RESET_B] connect $reset
        [$latch findITerm Q] connect $out

        utl::info FLW 22 "scan chain $chain: [llength $order] flops, [$tail getName] last"
    }

    # The RTL drives the scan outputs low, and those drivers are now unloaded.
    eliminate_dead_logic
}
