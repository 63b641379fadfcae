# ------------------------------------------------------------------------------
# setup.tcl
# Top netlist preparation after synthesis
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl

# Scan flops
scan_replace_flops scan_en

# The clock gates are instantiated in the RTL although the platform bars the
# cell from synthesis. They are counted, so that a loss shows in the log.
set gates [llength [instances_of_master sg13g2_slgcp_1]]
utl::info FLW 904 "Clock gates kept from the RTL: $gates"

# Tie cells, each serving up to eight loads, grouped in name order so that the
# bits of one register share a cell. Every flop has a reset pin, so each flop
# without a reset would otherwise get a tie cell of its own.
share_tie_cells sg13g2_tielo 8
share_tie_cells sg13g2_tiehi 8

# The kit has one size of several gates (xnor2, o21ai), and the setup repair
# could neither buffer their long nets nor size them: at placement an XNOR
# and an OAI of the lookup path each drove over 100 fF with 1.3 ns slopes.
# The flow's stages after this one hold every net to slopes under 0.6 ns at
# the slow corner, so that the design repair buffers such nets before timing
# repair. The limit is the flow's own: it is written into the flow's
# constraints for the later stages, and sign-off reads only the committed
# constraints.
set flow_max_transition [expr {[info exists ::env(TOP_MAX_TRANSITION)] ? $::env(TOP_MAX_TRANSITION) : 0.6}]
if {$flow_max_transition > 0} {
  set_max_transition $flow_max_transition [current_design]
}
