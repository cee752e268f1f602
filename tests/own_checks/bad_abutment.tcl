# ---------------------------------------------------------------------------
# bad_abutment.tcl
# Top databases with a broken join between abutted tiles
# ---------------------------------------------------------------------------

read_db $::env(SRC_DB)
set block [ord::get_db_block]
set kind  [expr {[info exists ::env(KIND)] ? $::env(KIND) : "gap"}]

# One abutted net between tiles 0 and 1
proc first_abutted_net {block} {
    set tile0 [$block findInst u_tile0]
    set tile1 [$block findInst u_tile1]
    foreach iterm [$tile0 getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $tile1} {
                return [list $net $other]
            }
        }
    }
    error "no net joins u_tile0 and u_tile1"
}

switch $kind {
    gap {
        # Tile 1 moves one site west, so its west pins overlap tile 0 and its
        # east pins leave a gap to tile 2.
        set tile [$block findInst u_tile1]
        lassign [$tile getLocation] x y
        $tile setPlacementStatus PLACED
        $tile setLocation [expr {$x - 480}] $y
    }
    nostrap {
        # One abutted net loses its strap.
        lassign [first_abutted_net $block] net load
        odb::dbWire_destroy [$net getWire]
        puts "bad_abutment: strap of [$net getName] removed"
    }
    buffer {
        # One abutted net gets a buffer ahead of tile 1's pin.
        lassign [first_abutted_net $block] net load
        set master [[ord::get_db] findMaster sg13g2_buf_1]
        set buffer [odb::dbInst_create $block $master bad_abutment_buffer]
        set tail   [odb::dbNet_create $block bad_abutment_net]
        $load disconnect
        $load connect $tail
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tail
        puts "bad_abutment: buffer ahead of [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    default {
        error "unknown KIND $kind"
    }
}
write_db $::env(OUT_DB)
