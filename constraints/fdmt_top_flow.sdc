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
