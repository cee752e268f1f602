# ---------------------------------------------------------------------------
# diodes.tcl
# Antenna diodes at the pins of hardened partitions
# ---------------------------------------------------------------------------

proc add_diode {net x y {prefix partition_diode}} {
    global diode_count
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_cell] "${prefix}_$diode_count"]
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

            # A macro input that the block drives with no cell between
            # them gets a diode too: in run 038 the tiles drove two address
            # pins of the centred corner turns over 183 um each, which the
            # GDS antenna check read at a ratio of 239.
            set top_wire [llength [$net getBTerms]]
            set gates {}
            set macro_gates {}
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$master isBlock]} {
                    if {[$other isInputSignal] && [$master getName] ni $masters} {
                        set top_wire 1
                        lappend macro_gates $other
                    }
                    continue
                }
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
                foreach gate $macro_gates {
                    lassign [$gate getAvgXY] found x y
                    add_diode $net $x $y
                }
            }
        }
    }
    utl::info FLW 40 "$diode_count antenna diodes at partition pins"
}

# A hardened block's own pins: the parent's wire meets the net at the pin,
# while the block's driver may reach the pin only through a higher layer,
# and two abutted blocks add their metal on one net before its driver
# joins. Each signal pin of the block (those in skipped aside) gets a diode
# on the first free site inside the core at the pin, fixed there, so that
# the router joins it to the pin on the lowest layers and a gate on either
# side is protected from the pin's layer on. It runs after the port
# buffers, so that the diode stays on the pin's own net, and before
# detailed placement, which moves the other cells off its site.
proc place_own_pin_diodes {skipped} {
    global diode_count
    set diode_count 0
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_cell]
    set width  [$master getWidth]
    set rows   [lsort -command {apply {{a b} {
        expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
    set height [[[lindex $rows 0] getSite] getHeight]
    set step   [[[lindex $rows 0] getSite] getWidth]
    set core   [$block getCoreArea]
    set taken  [dict create]
    set far    0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
            [expr {$x - [$core xMin]}] west \
            [expr {[$core xMax] - $x}] east \
            [expr {$y - [$core yMin]}] south \
            [expr {[$core yMax] - $y}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]

        # Row and first site nearest the pin, then the nearest free site,
        # moving inwards from a west or east edge and along a south or north
        # edge, and to the next row inwards when a row has no room near it.
        switch $side {
            west - east {
                set index [expr {max(0, min([llength $rows] - 1,
                                  int(($y - [$core yMin]) / $height)))}]
            }
            south { set index 0 }
            north { set index [expr {[llength $rows] - 1}] }
        }
        set placed 0
        for {set tries 0} {$tries < 4 && !$placed} {incr tries} {
            set row [lindex $rows $index]
            lassign [$row getOrigin] row_x row_y
            set sites [$row getSiteCount]
            set last  [expr {$sites - $width / $step}]
            switch $side {
                west  { set order [list 0 1] }
                east  { set order [list $last -1] }
                default {
                    set centre [expr {max(0, min($last, int(($x - $width / 2 - $row_x) / $step)))}]
                    set order [list $centre 0]
                }
            }
            lassign $order start direction
            for {set offset 0} {$offset < 200} {incr offset} {
                if {$direction == 0} {
                    # Alternately right and left of the centre
                    set site [expr {$start + ($offset % 2 ? -1 : 1) * (($offset + 1) / 2)}]
                } else {
                    set site [expr {$start + $direction * $offset}]
                }
                if {$site < 0 || $site > $last} continue
                set free 1
                for {set s $site} {$s < $site + $width / $step} {incr s} {
                    if {[dict exists $taken $index/$s]} { set free 0; break }
                }
                if {!$free} continue
                for {set s $site} {$s < $site + $width / $step} {incr s} {
                    dict set taken $index/$s 1
                }
                set cx [expr {$row_x + $site * $step}]
                set distance [expr {abs($cx + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                if {$distance > [ord::microns_to_dbu 10.0]} { incr far }
                set cell [odb::dbInst_create $block $master "pin_diode_$diode_count"]
                $cell setOrient [$row getOrient]
                $cell setLocation $cx $row_y
                $cell setPlacementStatus FIRM
                [$cell findITerm A] connect $net
                incr diode_count
                set placed 1
                break
            }
            # The next row inwards
            switch $side {
                south   { incr index }
                north   { incr index -1 }
                default { set index [expr {$index + ($tries % 2 ? -($tries + 1) : ($tries + 1))}] }
            }
            set index [expr {max(0, min([llength $rows] - 1, $index))}]
        }
        if {!$placed} {
            utl::error FLW 99 "no free site for the diode of pin [$bterm getName]"
        }
    }
    utl::info FLW 98 "$diode_count antenna diodes at the block's own pins, $far of them over 10 um from their pin"
}
