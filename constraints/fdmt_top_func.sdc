# ---------------------------------------------------------------------------
# fdmt_top_func.sdc
# Functional mode constraints of the top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 8.51 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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

# Scan shift is off and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Input from the channelizer and output to candidate search (clk)
# ---------------------------------------------------------------------------

set stream_inputs  [get_ports {in_valid in_data out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data}]

set_input_delay  {*}$core_outside -max 4.25 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0  $stream_inputs
set_output_delay {*}$core_outside -max 3.8  $stream_outputs
set_output_delay {*}$core_outside -min 0.0  $stream_outputs

# ---------------------------------------------------------------------------
# Scan ports (clk)
# ---------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 4.25 [get_ports scan_in]
set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_in]
set_output_delay {*}$core_outside -max 3.8  [get_ports scan_out]
set_output_delay {*}$core_outside -min 0.0  [get_ports scan_out]

# With scan_en at 0 the scan inputs and the tiles' scan pins reach only scan
# data pins whose mux is not selected, and the tiles' east scan outputs
# launch at half the period from their lockup latches. These paths keep
# their hold check here and their setup check in shift mode. The testbench
# fails any functional run in which scan_en or test_mode leaves 0.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -through [get_pins {u_tile*/scan_out[*]}]

# ---------------------------------------------------------------------------
# Register port (cfg_clk)
# ---------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]

set_input_delay  {*}$config_outside -max 10.0 $register_inputs
set_input_delay  {*}$config_outside -min 0.0  $register_inputs
set_output_delay {*}$config_outside -max 10.0 $register_outputs
set_output_delay {*}$config_outside -min 0.0  $register_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through a two-stage
# synchronizer in its own domain. The raw port is bounded by one period of
# that domain and has no hold check, and its input delay only names that
# domain's clock.
set_input_delay {*}$core_outside   0.0 [get_ports rst_n]
set_input_delay {*}$config_outside 0.0 [get_ports cfg_rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ---------------------------------------------------------------------------
# Register port crossings between cfg_clk and clk
# ---------------------------------------------------------------------------

# The request and acknowledge levels cross into two-stage synchronizers, and
# the holding and response registers are read only after the synchronized
# level, two cycles of the reading clock later. Each crossing is bounded by
# one core period, so that the data settles before its qualifier, and has
# no hold check between the unrelated clocks.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
