# ---------------------------------------------------------------------------
# fdmt_top_flow.sdc
# Top constraints used by placement, clock tree and routing
# ---------------------------------------------------------------------------

source constraints/fdmt_top_func.sdc

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The flow times scan_en as a control input at the core period, so that
# repair also fixes hold on the shift paths. Sign-off holds it at 0 in func
# and times it at the shift period, where half of the 40 ns is the port's.
# The flow therefore gives scan_en no input delay, since it fans out from
# the west edge to the collector on the east edge, 5 mm away. The chain
# inputs keep the hold check of func mode, whose SCD checks the cells time
# in either mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0  [get_ports scan_en]

# ---------------------------------------------------------------------------
# Register port crossings in shift mode
# ---------------------------------------------------------------------------

# In func mode the crossings between cfg_clk and clk have no hold check.
# Shift mode clocks both domains in phase from the tester, and times the
# same paths as synchronous: run 020 read shift hold -0.088 ns at fast on
# 65 of them (the request level into its synchronizer, the response into
# reg_rdata, the holding register into the core's configuration data),
# which the flow's hold repair never saw. A minimum delay of zero between
# the two clocks is the shift mode's same-edge hold check, with both clock
# latencies, the hold uncertainty and the library hold time, so that every
# hold repair of the flow covers them. Sign-off's func mode keeps its own
# exceptions.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_min_delay 0.0 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_min_delay 0.0 -from [get_clocks clk] -to [get_clocks cfg_clk]
