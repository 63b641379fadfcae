# ------------------------------------------------------------------------------
# dsk_top_shift.sdc
# Deskewer top constraints, scan shift mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks at the tester's rate
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test straps
# ------------------------------------------------------------------------------

# Shift mode: scan enable and test mode are held asserted for the whole
# pattern load. The resets then come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Core clock: every port at a quarter of the shift period
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {rx* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {cell_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min  0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min  0.0 $core_outputs

# ------------------------------------------------------------------------------
# APB clock: every port at a quarter of the shift period
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[9]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[9]}]
set_input_delay  {*}$apb -max 10.0 $apb_inputs
set_input_delay  {*}$apb -min  0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min  0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# In test mode the reset pins drive every flop's reset directly, through the
# wrappers' bypass. They are held inactive while shifting, so recovery is
# bounded by one core period of the functional mode and removal is not timed.
set_max_delay 7.233 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# The two clocks keep no fixed phase in shift mode either, and no chain
# crosses between them. The functional crossings are bounded as in the
# functional mode.
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
