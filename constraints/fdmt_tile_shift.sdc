# ---------------------------------------------------------------------------
# fdmt_tile_shift.sdc
# Scan shift mode constraints of the tile
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period 40.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# Ports at half the shift period
# ---------------------------------------------------------------------------

set budget [expr {0.5 * $period}]
set south_inputs [get_ports {bank_*_i ct_*_i ctl_*_i rst_n scan_en}]
set west_inputs  [get_ports {chain_*_i cfg_*_i scan_in}]

set_input_delay  {*}$outside -max $budget $south_inputs
set_input_delay  {*}$outside -min 0.0     $south_inputs
set_input_delay  {*}$outside -max $budget $west_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]

# The neighbour on the west shifts into this tile through abutted pins, and
# its clock may lead by the 0.8 ns hierarchy skew.
set_input_delay  {*}$outside -min -0.8    $west_inputs

# ---------------------------------------------------------------------------
# Scan edge between abutted tiles
# ---------------------------------------------------------------------------

# Each chain leaves through a lockup latch that opens at the falling edge,
# so scan_out changes half a period after the edge and the west pins of the
# neighbour see the same bit. The east output keeps 45% of the period for
# the neighbour, the west input takes the rest, and the earliest change at
# half the period less the skew is what both sides hold to.
set neighbour_skew      0.8
set scan_output_budget  [expr {0.45 * $period}]
set scan_earliest       [expr {0.5 * $period - $neighbour_skew}]

set_input_delay  {*}$outside -max [expr {$period - $scan_output_budget}] [get_ports scan_in]
set_input_delay  {*}$outside -min $scan_earliest                         [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output_budget                    [get_ports scan_out]
set_output_delay {*}$outside -min [expr {-$scan_earliest}]               [get_ports scan_out]
