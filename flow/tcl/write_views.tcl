# ------------------------------------------------------------------------------
# write_views.tcl
# Partition abstract and one corner's timing view
# ------------------------------------------------------------------------------

# The session holds one corner only: with several loaded, the fast view
# would take the slow corner's clock-to-output and hide hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name dsk_plane_$corner -cell_name dsk_plane $::env(VIEW_DIR)/dsk_plane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dsk_plane.lef
}
