# ------------------------------------------------------------------------------
# grt.tcl
# Plane partition global-route rules and capacity
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl

# The tree's wide rules are taken off its nets, because with them the router
# stopped in the antenna repair's second pass (GRT-0183, heap underflow) and
# spent a full pass on each clock net before that
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# ------------------------------------------------------------------------------
# Antenna cells at the SRAMs' pins
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/antenna_cells.tcl

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set added [add_block_antennas $srams sram_antenna]
utl::info FLW 963 "Added $added antenna cells at the SRAMs' pins"

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Global-route capacity
# ------------------------------------------------------------------------------

# The corridor carries about 170 nets upright, so little of Metal2 and Metal4
# is held back. Region adjustments that held more back in the cell areas only
# reduced capacity and overflowed (1,677). Metal5 carries no cell pins.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
