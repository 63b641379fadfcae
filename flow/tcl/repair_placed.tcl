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

# A net too long for any size of its driver (there is one XNOR size only)
# needs a buffer, so the paths still failing get a second pass that may
# buffer them.
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  repair_timing_helper -setup -sequence "buffer,sizeup,swap"
}

detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations after repair: [check_placement -verbose]"

# Cells added since the grid was built get their supply pins
global_connect
estimate_parasitics -placement
