# ---------------------------------------------------------------------------
# bad_hold.tcl
# Database with extra hold cells for hold_buffers.tcl
# ---------------------------------------------------------------------------

# Inputs
set source_db $::env(SRC_DB)
set output_db $::env(OUT_DB)
set count     [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 1600}]

read_db $source_db
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Next free hold number
set next 0
foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> n]} { set next [expr {max($next, $n)}] }
}
foreach net [$block getNets] {
    if {[regexp {^net([0-9]+)$} [$net getName] -> n]} { set next [expr {max($next, $n)}] }
}

# Hold cells before flop D pins
set added 0
foreach inst [$block getInsts] {
    if {$added >= $count} break
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL"} continue
    set net [$d_pin getNet]
    if {$net eq "NULL"} continue

    incr next
    set buffer  [odb::dbInst_create $block $master hold$next]
    set new_net [odb::dbNet_create $block net$next]
    $d_pin disconnect
    $d_pin connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach term {VDD VSS} {
        set iterm  [$buffer findITerm $term]
        set supply [$block findNet $term]
        if {$iterm ne "NULL" && $supply ne "NULL"} { $iterm connect $supply }
    }
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}

puts "bad_hold: added $added hold cells (sg13g2_dlygate4sd3_1) to a copy of $source_db"
file mkdir [file dirname $output_db]
write_db $output_db
