# ---------------------------------------------------------------------------
# bad_clock.tcl
# Database with a moved clock pin for clock_insertion.tcl
# ---------------------------------------------------------------------------

# Inputs
set source_db $::env(SRC_DB)
set output_db $::env(OUT_DB)
set kind      [expr {[info exists ::env(KIND)] ? $::env(KIND) : "root"}]
set count     [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 8}]
set pin_name  [expr {[info exists ::env(PIN)] ? $::env(PIN) : "CLK"}]

read_db $source_db
set block [ord::get_db_block]

# Flop to move
set flop "NULL"
if {[info exists ::env(FLOP)]} {
    set flop [$block findInst $::env(FLOP)]
} else {
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set flop $inst
            break
        }
    }
}
if {$flop eq "NULL"} {
    error "no flop to move"
}
set clock_pin [$flop findITerm $pin_name]
if {$clock_pin eq "NULL"} {
    error "[$flop getName] has no pin $pin_name"
}
set leaf_net [$clock_pin getNet]
lassign [$flop getLocation] x y

# Moved clock pin
if {$kind eq "root"} {
    set root [[$block findBTerm clk] getNet]
    $clock_pin disconnect
    $clock_pin connect $root
    puts "bad_clock: [$flop getName]/$pin_name moved from [$leaf_net getName] to the root net [$root getName]"
} elseif {$kind eq "delay"} {
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set net $leaf_net
    for {set i 0} {$i < $count} {incr i} {
        set cell [odb::dbInst_create $block $master bad_clock_delay$i]
        set next [odb::dbNet_create $block bad_clock_net$i]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        foreach term {VDD VSS} {
            set supply [$block findNet $term]
            if {$supply ne "NULL"} { [$cell findITerm $term] connect $supply }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net $next
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "bad_clock: [$flop getName]/$pin_name put behind $count delay cells on [$leaf_net getName]"
} else {
    error "KIND is $kind, not root or delay"
}

file mkdir [file dirname $output_db]
write_db $output_db
