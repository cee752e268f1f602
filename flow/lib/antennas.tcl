# ---------------------------------------------------------------------------
# antennas.tcl
# Antenna repair on detailed routing
# ---------------------------------------------------------------------------

# Diodes placed at global routing are judged on the router's guides, and
# the detailed wires can break the ratio elsewhere. Each round checks the
# detailed wires, places diodes beside the gates that still break it, and
# routes again. ROUNDS bounds the rounds; what is left is reported.
proc repair_routed_antennas {rounds fill_cells route_args} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [check_antennas]
        if {$nets == 0} {
            utl::info FLW 72 "no antenna violations on the detailed wires"
            return 0
        }
        utl::info FLW 73 "antenna round $round: $nets nets over the ratio"
        remove_fillers
        repair_antennas -iterations 1
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_args
    }
    set nets [check_antennas]
    utl::info FLW 74 "$nets nets over the antenna ratio after $rounds rounds"
    return $nets
}
