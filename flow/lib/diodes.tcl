# ---------------------------------------------------------------------------
# diodes.tcl
# Antenna diodes at the pins of hardened partitions
# ---------------------------------------------------------------------------

proc add_diode {net x y} {
    global diode_count
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_cell] "partition_diode_$diode_count"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diode_count
}

# The abstract of a hardened partition carries no antenna values, so a net
# that crosses its edge can break the antenna rule in the GDS while
# check_antennas passes. Each partition input that a top wire reaches gets a
# diode just outside its pin, and each gate that a partition output drives
# gets one beside the gate. Nets between abutted partitions have no top
# wire and are left alone.
proc protect_partition_pins {masters} {
    global diode_count
    set diode_count 0
    set below [ord::microns_to_dbu 4.0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

            set top_wire [llength [$net getBTerms]]
            set gates {}
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} continue
                set top_wire 1
                if {[$other isInputSignal]} {
                    lappend gates $other
                }
            }
            if {!$top_wire} continue

            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                add_diode $net $x [expr {$y - $below}]
            } else {
                foreach gate $gates {
                    set box [[$gate getInst] getBBox]
                    add_diode $net [$box xMin] [$box yMin]
                }
            }
        }
    }
    utl::info FLW 40 "$diode_count antenna diodes at partition pins"
}
