# ---------------------------------------------------------------------------
# fdmt_tile.toml
# Sign-off configuration of the tile partition
# ---------------------------------------------------------------------------

include = "signoff/fdmt_tile.limits.toml"
design  = "designs/fdmt_tile.json"

[files]
synth = "build/fdmt_tile/1_synth.v"
odb   = "build/fdmt_tile/8_final.odb"
gds   = "build/fdmt_tile/8_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdmt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdmt_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["bank_*"]
modes     = ["func"]
input_ns  = [0.0, 5.53]
output_ns = [0.0, 5.53]

[[timing.port]]
name      = ["ct_*", "ctl_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

# West inputs come from the abutted neighbour, whose clock may lead by the
# hierarchy skew of 0.8 ns.
[[timing.port]]
name      = ["chain_*", "cfg_*", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [-0.8, 3.0]
output_ns = [0.0, 3.0]

# Abutted scan edge in shift mode: the east lockup latch launches at the
# falling edge, so the output keeps 45% of the period for the neighbour and
# the west input, which changes no earlier than half the period less the
# 0.8 ns skew, takes the remaining 55%.
[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_pct = [48.0, 55.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_pct = [-48.0, 45.0]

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
# Memories of the testbench's surroundings
# ---------------------------------------------------------------------------

# The tile holds no memory. The bench tests it where it stands in the top,
# whose SRAMs need their models.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched by location after placement; the RTL leaves scan_in unread and drives scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "one lockup latch at the east end of each scan chain, so that the neighbour's first flop takes the bit half a cycle later"
