# ---------------------------------------------------------------------------
# fdmt_top_shift.sdc
# Scan shift mode constraints of the top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set period 40.0

# Both clocks come from the tester at the shift period, in phase, so chains
# that pass from one domain to the other are timed as synchronous.
create_clock -name clk     -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.255 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05  [get_clocks {clk cfg_clk}]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan modes take the raw reset ports past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's fanout limit, which repair otherwise does not see (run 012:
# placement buffers driving up to 17 loads after every repair)
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# ---------------------------------------------------------------------------
# Ports at half the shift period
# ---------------------------------------------------------------------------

set budget [expr {0.5 * $period}]
set core_inputs    [get_ports {in_valid in_data out_ready scan_in scan_en}]
set core_outputs   [get_ports {in_ready out_valid out_data scan_out}]
set config_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set config_outputs [get_ports {reg_ack reg_rdata}]

set_input_delay  {*}$core_outside   -max $budget $core_inputs
set_input_delay  {*}$core_outside   -min 0.0     $core_inputs
set_output_delay {*}$core_outside   -max $budget $core_outputs
set_output_delay {*}$core_outside   -min 0.0     $core_outputs
set_input_delay  {*}$config_outside -max $budget $config_inputs
set_input_delay  {*}$config_outside -min 0.0     $config_inputs
set_output_delay {*}$config_outside -max $budget $config_outputs
set_output_delay {*}$config_outside -min 0.0     $config_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The tester holds both resets steady while it shifts. The raw ports reach
# every register's reset pin and are bounded by the shift period, with no
# hold check. The input delays only name the clocks.
set_input_delay {*}$core_outside   0.0 [get_ports rst_n]
set_input_delay {*}$config_outside 0.0 [get_ports cfg_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
