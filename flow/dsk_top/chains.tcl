# ------------------------------------------------------------------------------
# chains.tcl
# Top scan chains 8 and 9, stitched by location
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl

set core_flops [scan_flops_of_clock clk]
set apb_flops  [scan_flops_of_clock pclk]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[scan_is_flop $inst]} { incr total }
}
if {[llength $core_flops] + [llength $apb_flops] != $total} {
  utl::error FLW 907 "[expr {$total - [llength $core_flops] - [llength $apb_flops]}] scan flops are clocked from neither clk nor pclk"
}

# One chain for each clock. A synchronizer's first stage must not end a chain,
# because the capture at scan_out would then cross clocks.
set first_stages {*sync*stage*}
set core_chain [scan_keep_from_end [lindex [scan_order $core_flops 1 [to_dbu 20.0]] 0] $first_stages]
set apb_chain  [scan_keep_from_end [lindex [scan_order $apb_flops  1 [to_dbu 20.0]] 0] $first_stages]
scan_link $core_chain {scan_in[8]} {scan_out[8]}
scan_link $apb_chain  {scan_in[9]} {scan_out[9]}

# Port buffers added by the placer get their supply pins
global_connect
estimate_parasitics -placement
