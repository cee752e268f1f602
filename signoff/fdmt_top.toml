# ---------------------------------------------------------------------------
# fdmt_top.toml
# Sign-off configuration of the top
# ---------------------------------------------------------------------------

include = "signoff/fdmt_top.limits.toml"
design  = "designs/fdmt_top.json"

[files]
synth = "build/fdmt_top/1_synth.v"
odb   = "build/fdmt_top/8_final.odb"
gds   = "build/fdmt_top/8_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdmt_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "fdmt_tile"
lef  = "build/fdmt_tile/fdmt_tile.lef"
gds  = "build/fdmt_tile/8_final.gds"
lib  = { slow = "build/fdmt_tile/fdmt_tile_slow.lib", typical = "build/fdmt_tile/fdmt_tile_typical.lib", fast = "build/fdmt_tile/fdmt_tile_fast.lib" }

# ---------------------------------------------------------------------------
# Layout decks
# ---------------------------------------------------------------------------

# The top holds over 10,000 cells, so its DRC runs the kit's main rules and
# leaves out the extra rules, as a release run does; sign-off prints this
# on every run. The extra rules run flat on one core each, and on the top's
# 14.4 mm2 two of them had not finished after 2 hours 20 minutes (run 009).
# The tile's DRC runs them.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode selects the raw reset ports, which the tester holds steady while it shifts"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "set once by the tester for scan and held at 0 in functional mode"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data, which reaches only scan data pins that functional mode never selects, since scan_en is 0; the bench fails a functional run in which scan_en leaves 0"

[[crossing]]
scheme = "synchroniser"
from   = ["request"]
reason = "register port request level from cfg_clk, two stages on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge"]
reason = "register port acknowledge level from clk, two stages on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["hold_write", "hold_addr", "hold_data"]
reason = "holding registers load only when a transfer begins outside the configuration reset, so they stay stable from the rise of the request until its acknowledge is seen and through a configuration reset; the core loads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["response"]
reason = "the core holds the response while the acknowledge is high, and the configuration side loads it only on its synchronized acknowledge"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the top's flops are stitched by location after placement, into chains 4 to 7 and into the ends of chains 0 to 3 after tile 3, with lockup latches where a chain changes clock"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes between clk and cfg_clk, so that the capturing flop takes the bit half a shift period later"
