# ------------------------------------------------------------------------------
# rows.tcl
# Top rows, and the cells fixed on them
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl

cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# No row, and so no Metal1 rail, over the keep-out
trim_rows 0.0 0.0 300.0 300.0

# Each partition's reset register, with its test bypass, fixed beside the
# partition's north pins. The macro placer refuses fixed cells, so they are
# placed here, on the final rows.
foreach name [lsort [instances_of_master dsk_plane]] {
  set index [string index $name end]
  lassign [pin_centre [[ord::get_db_block] findInst $name] rst_n] x y
  place_beside_pin [list "u_rst_plane$index.*" "u_rst_plane$index/*"] [expr {$x - 10.0}] [expr {$y + 8.0}]
}
