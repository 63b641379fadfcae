# ------------------------------------------------------------------------------
# chains.tcl
# Plane partition scan chains, stitched by location
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl

set flops [scan_flops_of_clock clk]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[scan_is_flop $inst]} { incr total }
}
if {[llength $flops] != $total} {
  utl::error FLW 905 "[expr {$total - [llength $flops]}] scan flops are not clocked from clk"
}

set chains [scan_order $flops 2 [to_dbu 20.0]]
scan_link [lindex $chains 0] {scan_in[0]} {scan_out[0]}
scan_link [lindex $chains 1] {scan_in[1]} {scan_out[1]}

# Port buffers added by the placer get their supply pins
global_connect
estimate_parasitics -placement
