# ------------------------------------------------------------------------------
# floorplan.tcl
# Top partitions, keep-out and pins
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl

set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top

# ------------------------------------------------------------------------------
# Partitions in one row, plane 0 raised over the keep-out
# ------------------------------------------------------------------------------

# Lower-left corners on the Metal2 track grid (0.48 um), so that every
# partition pin lands on a top track
set corners {
  u_plane0 {  30.24 330.12 }
  u_plane1 { 860.16  30.24 }
  u_plane2 {1690.08  30.24 }
  u_plane3 {2520.00  30.24 }
}
set planes [lsort [instances_of_master dsk_plane]]
if {$planes ne [dict keys $corners]} {
  utl::error FLW 930 "Expected partitions [dict keys $corners], found $planes"
}
dict for {name corner} $corners {
  place_sram $name {*}$corner R0
}

# ------------------------------------------------------------------------------
# Keep-out of the SerDes PLL
# ------------------------------------------------------------------------------

# No cells, and no wiring below TopMetal2, over the south-west 300 x 300 um
set keepout [list $die_left $die_bottom [expr {$die_left + 300.0}] [expr {$die_bottom + 300.0}]]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    {*}[lmap value $keepout { to_dbu $value }]
}

# ------------------------------------------------------------------------------
# Cell output row in the strip above planes 1 to 3
# ------------------------------------------------------------------------------

# The top's units have no placement regions. A region keeps every cell that
# is not in its group out, in global and detailed placement alike, and flat
# synthesis names only the registers after their unit. With the registers of
# the merge and controller in a region under the cell output row, their gates
# were placed around its edges, and the lookup path ran from the
# controller's compare west of the region to gates east of it and back
# (1.1 mm; placed setup -1.655 ns). With every gate of a unit in its group,
# the placer's buffering failed at the region edges (RSZ-2008). Without
# regions the timing-driven placer puts the merge and controller under the
# row and the registers beside the APB pins by itself (placed setup
# +0.262 ns).

lassign [box_of_instance u_plane1] plane1_left plane1_bottom plane1_right strip_bottom
set strip_bottom [expr {$strip_bottom + 20.0}]

# Read data group of each partition, as its abstract places it
set corridors {}
foreach name $planes {
  set inst [$block findInst $name]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match {rd_data\[*} [[$iterm getMTerm] getName]]} {
      lappend xs [lindex [pin_centre $inst [[$iterm getMTerm] getName]] 0]
    }
  }
  lappend corridors [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set merge_centre [expr {[tcl::mathop::+ {*}$corridors] / [llength $corridors]}]
utl::info FLW 931 [format "Read data groups at x = %s um, merge at x = %.1f um" \
  [join [lmap x $corridors { format %.1f $x }] ", "] $merge_centre]

# Cell output row above the merge, with the core clock and reset set into it
# where it covers the centre of the north edge
set cell_pins [ports_in_order {cell_data cell_par cell_tag cell_vld cell_sop cell_err}]
set cell_pitch 1.92
set centre [expr {($die_left + $die_right) / 2}]
set row_left [expr {$merge_centre - ([llength $cell_pins] + 1) * $cell_pitch / 2}]
set slot [expr {round(($centre - $row_left) / $cell_pitch)}]
if {$slot >= 0 && $slot <= [llength $cell_pins]} {
  set north_pins [linsert $cell_pins $slot clk rst_n]
} else {
  set north_pins $cell_pins
  set row_left [expr {$row_left + $cell_pitch}]
}
set row_right [expr {$row_left + ([llength $north_pins] - 1) * $cell_pitch}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Lanes straight below each partition's lane pins, so that they run north
# without a turn
foreach name $planes {
  set index [string index $name end]
  set inst [$block findInst $name]
  foreach lane {0 1 2 3} {
    foreach port [ports_in_order rx${index}_lane$lane] {
      set inner "rx_lane$lane\[[bit_of $port]\]"
      lassign [pin_centre $inst $inner] x y layer
      place_pin -pin_name $port -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
    }
  }
}

# Cell output above the merge, and the core clock and reset at the centre of
# the north edge
place_edge_pins $north_pins north $row_left $cell_pitch {Metal2 Metal4}
if {$north_pins eq $cell_pins} {
  place_edge_pins {clk rst_n} north [expr {$centre - 0.96}] $cell_pitch {Metal4}
}

# APB, interrupt and test on the east edge, north of the planes
set east_pins [ports_in_order {
  pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr irq
  test_mode scan_en scan_in scan_out
}]
set east_pitch 2.52
place_side_pins $east_pins east [expr {$strip_bottom + 40.0}] $east_pitch {Metal3 Metal5}

check_all_pins_placed
