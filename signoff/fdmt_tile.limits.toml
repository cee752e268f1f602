# ---------------------------------------------------------------------------
# fdmt_tile.limits.toml
# Tile limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 14000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal4"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.255]

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
max    = 1850

# ---------------------------------------------------------------------------
# Outline at RTL freeze
# ---------------------------------------------------------------------------

# 1215.84 x 480.06 um: the placed cell area at 58% utilization, 2.5:1
[[goal]]
figure = "die_area_um2"
min    = 577000
max    = 590000
