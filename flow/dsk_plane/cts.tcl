# ------------------------------------------------------------------------------
# cts.tcl
# Plane partition repair after the clock tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup first, then hold, which includes the SRAM write pins that need
# delay cells in the pin channel
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
global_connect
estimate_parasitics -placement
