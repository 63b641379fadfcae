# ------------------------------------------------------------------------------
# synth_keep.tcl
# Top modules kept apart through synthesis
# ------------------------------------------------------------------------------

# The four partition reset registers are equal, and flat synthesis would merge
# them into one. Each must sit at its own partition's north pins.
setattr -mod -set keep_hierarchy 1 dsk_rst_dist*
