# ------------------------------------------------------------------------------
# repair_placed.tcl
# Setup repair on the legal placement
# ------------------------------------------------------------------------------

# Before the clock tree the stock flow repairs only slew, capacitance and
# fanout. Setup is repaired here, so that the placed timing is judged after
# sizing, and the moved cells are legalized again. The buffering moves are
# left out: they strung sixteen single buffers onto a side input of the tag
# lookup and then failed on that path.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 0.10 -sequence "unbuffer,sizeup,swap,clone,split"

detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations after repair: [check_placement -verbose]"

# Cells added since the grid was built get their supply pins
global_connect
estimate_parasitics -placement
