# ------------------------------------------------------------------------------
# dsk_plane_shift.sdc
# Plane partition constraints, scan shift mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core clock at the tester's rate
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test straps
# ------------------------------------------------------------------------------

# Shift mode: scan enable and test mode are held asserted for the whole pattern
# load, so capture paths into the functional data pins are not timed here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set data_inputs [get_ports {rst_n rx_lane* lkp_tag[*] lkp_vld flush rd_req test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# The clock's driver is left out where the partition's timing views are
# written, because a view would carry its delay into every arc.
if {![info exists ::writing_timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Every port at a quarter of the shift period
# ------------------------------------------------------------------------------

set inputs  [get_ports {rst_n rx_lane* lkp_tag[*] lkp_vld flush rd_req scan_in[*]}]
set outputs [all_outputs]

set_input_delay  {*}$core -max 10.0 $inputs
set_input_delay  {*}$core -min  0.0 $inputs
set_output_delay {*}$core -max 10.0 $outputs
set_output_delay {*}$core -min  0.0 $outputs
