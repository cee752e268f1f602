# ---------------------------------------------------------------------------
# setup.tcl
# Flow settings of the tile partition
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design_name fdmt_tile
set design_sdc  constraints/fdmt_tile_flow.sdc
set macro_names {}

# Hardened partitions placed inside this block
set partition_masters {}

# The tile is a partition of the top. With own_pin_diodes set, each of its
# signal pins (the clock aside) gets an antenna diode fixed on the nearest
# free site inside the core at placement (flow/lib/diodes.tcl), so that a
# gate of the top or of an abutted tile on the pin's net is protected from
# the pin's layer on (design review, section 6). Release 1.1 was built
# without it; the top's GDS antenna check failed there.
set own_pin_diodes     1
set own_pin_diode_skip {clk}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The tile is one partition and is placed flat.
set synth_flatten    1
set synth_partitions {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set core_utilization 0.58
set die_aspect       2.5
set macro_halo_um    0.0
set macro_abutting   {}

# Pin edges, the first pattern that matches deciding
set pin_sides {
    {bank_* ct_* ctl_* clk rst_n scan_en} south
    {chain_*_i cfg_*_i scan_in}           west
    {chain_*_o cfg_*_o scan_out}          east
}

# West inputs and the east outputs at the same offset
set pin_mirrors {
    chain_valid_i chain_valid_o
    chain_data_i  chain_data_o
    cfg_valid_i   cfg_valid_o
    cfg_write_i   cfg_write_o
    cfg_addr_i    cfg_addr_o
    cfg_data_i    cfg_data_o
    cfg_hit_i     cfg_hit_o
    scan_in       scan_out
}

# Port buffers, repair and lockup latches, as a share of the cell area
# after scan replacement and tie splitting. The first placement of the tile
# grew by 7%.
set floorplan_growth 1.07

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chains      {0 1 2 3}
set scan_column_um   40.0
set scan_lockup_cell sg13g2_dllrq_1
set scan_not_last    ""

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Straps on Metal5 (horizontal) and TopMetal1 (vertical), pins on TopMetal1.
# The top joins the pins from TopMetal2. The Metal5 straps are centred
# between two rails, so that the rails' via stacks up to TopMetal1 pass
# beside them.
set pdn_pin_layers  {TopMetal1}
set pdn_rail_width  0.44
set pdn_straps {
    Metal5    {width 2.2 pitch 75.6 offset 20.79}
    TopMetal1 {width 2.2 pitch 75.6 offset 18.9}
}
set pdn_connections {
    {Metal1 TopMetal1}
    {Metal5 TopMetal1}
}
set pdn_macro_grids {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density 0.65

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Left to choose, the tree builder took sg13g2_buf_16 for every one of its
# 1,100 buffers (47,000 um2, 12% of the cells), so each level of the tree
# gets its own size.
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_tree_buffer       sg13g2_buf_8
set cts_leaf_buffer       sg13g2_buf_4
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_buffer_distance   100

# Clock wires are estimated with the platform's correlated average.
set clock_layers           Metal2-Metal4
set clock_wire_layer       ""

set clock_min_insertion_ns 1.9
set clock_root_stages_max  4

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signals stay on Metal1 to Metal4, under the tile's own grid and the
# top's wiring on Metal5.
set route_bottom_layer Metal2
set route_top_layer    Metal4
# Metal3 is the only horizontal routing layer, so it keeps most of its
# tracks. At 0.15 it overflowed by one track in 112 cells along the middle
# of the tile, where both streams meet the shared sequencer.
set route_adjustments {
    Metal2 0.65
    Metal3 0.05
    Metal4 0.15
}
set hold_margin_ns  0.05

# Global routing must end without overflow.
set route_congestion_rounds 0
set setup_margin_ns 0.0
