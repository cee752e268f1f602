# ---------------------------------------------------------------------------
# fdmt_top.limits.toml
# Top limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 13000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["clk", "cfg_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.255]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 3.8]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
max    = 1850
