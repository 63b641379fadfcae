# ------------------------------------------------------------------------------
# grt.tcl
# Top antenna cells and global-route capacity
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl

set block [ord::get_db_block]
source $::env(DSK_FLOW)/tcl/antenna_cells.tcl

# ------------------------------------------------------------------------------
# Antenna cells at the partitions' edges
# ------------------------------------------------------------------------------

set added [add_block_antennas [lmap name [instances_of_master dsk_plane] { $block findInst $name }] edge_antenna]
utl::info FLW 960 "Added $added antenna cells at the partitions' edges"

detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Global-route capacity
# ------------------------------------------------------------------------------

# The top's cells are sparse, so less is kept back for pin access than in the
# partition. Metal2 and Metal4 at 0.60 and 0.15 overflowed by 59 upright
# tracks under the cell output pins.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
