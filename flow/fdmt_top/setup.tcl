# ---------------------------------------------------------------------------
# setup.tcl
# Flow settings of the top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design_name fdmt_top
set design_sdc  constraints/fdmt_top_flow.sdc

set bank_sram   RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_names [list $bank_sram $corner_sram fdmt_tile]

# Hardened partitions placed inside this block
set partition_masters {fdmt_tile}

# The tile's views come from its own flow. Before the tile is finished the
# top reads the views of an earlier tile stage (TILE_VIEW_STAGE), which are
# named after that stage and give only estimates.
set tile_stage 8_final
if {[info exists ::env(TILE_VIEW_STAGE)]} {
    set tile_stage $::env(TILE_VIEW_STAGE)
}
if {$tile_stage eq "8_final"} {
    set tile_view build/fdmt_tile/fdmt_tile
} else {
    set tile_view build/fdmt_tile/fdmt_tile_[lindex [split $tile_stage _] 1]
}
set macro_view(fdmt_tile,lef)     $tile_view.lef
set macro_view(fdmt_tile,gds)     build/fdmt_tile/8_final.gds
set macro_view(fdmt_tile,slow)    ${tile_view}_slow.lib
set macro_view(fdmt_tile,typical) ${tile_view}_typical.lib
set macro_view(fdmt_tile,fast)    ${tile_view}_fast.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_flatten    1
set synth_partitions {fdmt_tile}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Margins and channels of the stack under the tiles, in um. The logic
# channel is sized from its cells at logic_channel_density, with a floor.
# The bank buses turn west in the logic channel to reach the tiles' pins,
# and each column's first pin channel and the channel's west end need the
# height. In the 14.67 mm2 stack of run 037 (a 180 um channel, pin
# channels of 130 to 90 um), the routed top missed setup by 1.43 ns on the
# out_ready paths, whose enable logic and 64 output registers spread over
# 1.3 mm of the channel and whose nets detoured in it (run 039).
set die_margin_x_um        20.0
set die_margin_y_um        20.0
set logic_channel_min_um   120.0
set logic_channel_density  0.30
set pin_channel_um         {140.0 140.0 140.0 140.0}
set back_gap_um            20.0
set macro_columns          west

# Cells and macros over the core at placement, and the outline that the
# floorplan check allows
set core_utilization       0.56
set die_area_max_um2       16100000

# The tiles abut, so the halo is kept between every other pair of macros.
set macro_halo_um      10.0
set macro_abutting     {fdmt_tile}

# Orientations, the first pattern that matches deciding. The corner-turn
# macros face north into the logic channel, and each bank pair faces its
# own pin channel.
set macro_orientations {
    u_tile*             {R0}
    *u_ct_sram*         {MX}
    *g_word*0*.u_sram*  {MX}
    *g_word*1*.u_sram*  {R0}
}

set pin_sides {
    {in_* reg_* clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in} west
    {out_* scan_out}                                                   east
}
set pin_mirrors {}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 to 3 pass through the tiles in the RTL and leave tile 3 through
# its lockup latches, which open at half the period, after the output
# budget at scan_out has run out in both modes. Each of them therefore ends
# in one top flop near the scan outputs, since a rising-edge launch needs
# no more and each flop more lengthens the longest chain. The other top
# flops form chains 4 to 7, and every top chain ends in a port buffer.
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_chains           {4 5 6 7}
set scan_through_chains   {0 1 2 3}
set scan_through_instance u_tile3
set scan_through_flops    1
set scan_column_um        100.0
set scan_out_buffer       sg13g2_buf_2

# The register port's flops run on cfg_clk, whose tree is balanced apart
# from the core clock's (run 012: shift hold -0.238 ns from cfg_clk flops
# into clk flops). A chain therefore changes clock only through a lockup
# latch on the launching clock.
set scan_lockup_cell      sg13g2_dllrq_1
set scan_not_last         *stage1*
set scan_not_first        {^(hold_|reg_rdata|reg_ack|request|u_reg_port\.|u_cfg_reset\.)}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# TopMetal1 and TopMetal2 carry the top's power, with pins on TopMetal2.
set pdn_pin_layers  {TopMetal2}
set pdn_rail_width  0.44
set pdn_straps {
    TopMetal1 {width 2.2 pitch 75.6 offset 18.9}
    TopMetal2 {width 4.0 pitch 75.6 offset 18.9}
}
set pdn_connections {
    {Metal1 TopMetal1}
    {TopMetal1 TopMetal2}
}

# The SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross
# them and meet the TopMetal1 straps above. The tiles' TopMetal1 pins are
# joined from the TopMetal2 straps alone.
set pdn_macro_grids [list \
    sram [list cells [list $bank_sram $corner_sram] halo {2 2 2 2} \
        straps {Metal5 {width 2.0 pitch 20.0 offset 5.0}} \
        connections {{Metal4 Metal5} {Metal5 TopMetal1}}] \
    tile [list cells {fdmt_tile} halo {0 0 0 0} \
        straps {} \
        connections {{TopMetal1 TopMetal2}}]]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density 0.60

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# A buffer every 150 um put 33 stages on the trunk across the die and
# clocked the tiles 4.6 ns after the port, so the trunk is buffered every
# 600 um. A stage of sg13g2_buf_16 with its 600 um of wire costs about
# 0.3 ns at slow (run 019).
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 80
set cts_buffer_distance  600

set cts_max_wire_um     600
set cts_fanout_limit    8

# A clock sink over this slew at slow on the routed wires gets a larger or
# a new leaf in the ECO and final stages, so that no clock pin is over
# 150 ps at typical.
set clock_leaf_slew_ns  0.15

# The configuration clock is delayed at its root to the median arrival of
# the core clock at the top's own flops (clock.tcl): a delay cell of about
# 0.77 ns at slow while more than 0.6 ns is missing, then small buffers.
set cfg_clock_port          cfg_clk
set cfg_delay_cell          sg13g2_dlygate4sd3_1
set cfg_delay_coarse_ns     0.6
set cfg_delay_tolerance_ns  0.25
set cfg_delay_stages_max    24

# The top's ECO sizes the drivers of pins over their slew or capacitance
# limit for up to this many rounds, then buffers the rest with no buffer
# weaker than buf_4 (eco.tcl). The delay cells are left out too: with only
# buf_1 and buf_2 left out, repair_design buffered a bank read select with
# three dlygate4sd3_1 (a trial on run 009's routed top: -1.19 ns).
set electrical_size_rounds 4
set eco_weak_buffers       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# With the platform's average clock wire of 2.5 ohm/um, the trunk reached
# the tiles 3.0 ns after the port, and the top's flops were delayed to meet
# the tiles' own insertion on top of that. The clocks therefore keep to
# Metal4 and Metal5, of about 0.65 ohm/um, and the tree is estimated on
# Metal4.
set clock_layers         Metal4-Metal5
set clock_wire_layer     Metal4

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Top signals may use Metal5 over the SRAMs, under the supply on TopMetal1
# and TopMetal2.
set route_bottom_layer Metal2
set route_top_layer    Metal5
# Usage stays under 40% on every layer, but the first pin channel of each
# column and the logic channel's west end overflowed on Metal2 and Metal3
# at 0.65 and 0.5, so both keep more of their tracks. At 0.3 on Metal3,
# 10 rounds left 236 overflows, 49 of them in global cells over SRAMs with
# no capacity, where the detailed router then shorted two nets to the
# SRAMs' supply pins (run 008). At 0.15 with 30 rounds none is left.
set route_adjustments {
    Metal2 0.5
    Metal3 0.15
    Metal4 0.15
    Metal5 0.15
}
set hold_margin_ns  0.05

# Long bank buses and read word selects cross the pin channels, and the
# placement estimate hid their slew (run 006: 1,206 pins over the slew
# limit at slow after routing), so slew and capacitance are repaired again
# on the global routes.
set route_repair_design 1

# Global routing keeps the congestion allowance, so that the incremental
# routes after each repair never run their full rounds.
set route_congestion_rounds 30

# Global routing restarted its rounds each time it dropped the wide rule of
# one more clock net, and ran for 40 minutes without ending, so the top's
# clock nets are routed at the default width. Detailed routing stops after
# 20 rounds, and what is left is counted by sign-off.
set route_clock_rules   0
set route_detail_rounds 20
set setup_margin_ns 0.0
