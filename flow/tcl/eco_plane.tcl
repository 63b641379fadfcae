# ------------------------------------------------------------------------------
# eco_plane.tcl
# Functional ECO on the routed plane partition
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl
source $::env(DSK_FLOW)/tcl/eco_logic.tcl

# The compare draws 2048 random values for each source by default. At the top
# a status bit reaches its read data register only at one of 1,024 register
# addresses, and 2048 draws found no changed register there, so the top's ECO
# asks for more.
if {[info exists ::env(ECO_SIM_BITS)] && $::env(ECO_SIM_BITS) ne ""} {
  set eco::bits $::env(ECO_SIM_BITS)
  set eco::mask [expr {(1 << $eco::bits) - 1}]
}

set result $::env(ECO_RESULT)
set work   [file dirname $result]
file mkdir $work

# ------------------------------------------------------------------------------
# Routed partition and new netlist
# ------------------------------------------------------------------------------

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NETLIST)
set new [[$new_db getChip] getBlock]
utl::info FLW 1020 "Routed block [llength [$block getInsts]] instances, new netlist [llength [$new getInsts]]"

# Scan outputs are tied low in the netlist and driven by the chains here
set skip_ports {scan_out*}

set before_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before_insts [$inst getName] [eco::cell_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [eco::net_pins $net]
}

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

eco::index_nets $block
lassign [eco::compare $block $new $skip_ports] added changed
foreach item $changed {
  lassign $item name pins
  if {$pins ne "D"} {
    utl::error FLW 1021 "$name changes on $pins, and only a data input can be patched"
  }
}

# ------------------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------------------

# Free sites are where the fill stands. Fill cells that abut in a row make one
# gap, kept with its centre, width and area.
set fill_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend fill_boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  }
}
set fill {}
set run {}
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $fill_boxes]] {
  lassign $box y x_min x_max y_max
  if {[llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x_min} {
    lset run 2 $x_max
    continue
  }
  if {[llength $run]} { lappend fill $run }
  set run $box
}
if {[llength $run]} { lappend fill $run }
set fill [lmap run $fill {
  lassign $run y x_min x_max y_max
  list [expr {($x_min + $x_max) / 2}] [expr {($y + $y_max) / 2}] [expr {$x_max - $x_min}] \
    [expr {[microns [expr {$x_max - $x_min}]] * [microns [expr {$y_max - $y}]]}]
}]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

eco::add_registers $new $added
foreach item $changed {
  eco::patch_register $new [lindex $item 0] D {or sg13g2_or2_1 and sg13g2_and2_1}
}

# ------------------------------------------------------------------------------
# ECO area
# ------------------------------------------------------------------------------

# The new logic goes beside the changed registers, in the smallest square
# whose free sites hold three times its area, counted only in gaps as wide as
# its widest cell. 31 scan flops did not fit in a square whose gaps of any
# width held three times the area (DPL-0017), since most gaps are narrower
# than a flop. A macro or a placement blockage above or below the anchor
# bounds the square, so that the area holds only open rows: a square that
# reached over the data SRAM and the blockage east of it left eight cells off
# the rows (DPL-0004). The floorplan's free room east of the parity SRAM lies
# 750 um from the slice parity checker, across the SRAM stack, so it is used
# only when its box is given in ECO_AREA. A blockage inside the given box is
# taken out.
set needed 0.0
set widest 0
foreach inst $eco::made {
  set master [$inst getMaster]
  set needed [expr {$needed + 3.0 * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set widest [expr {max($widest, [$master getWidth])}]
}
if {[info exists ::env(ECO_AREA)] && $::env(ECO_AREA) ne ""} {
  set area $::env(ECO_AREA)
} else {
  if {![llength $changed]} { utl::error FLW 1027 "No changed register to place the new logic beside; give ECO_AREA" }
  set sum_x 0.0
  set sum_y 0.0
  foreach item $changed {
    lassign [[$block findInst [lindex $item 0]] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set anchor_x [expr {$sum_x / [llength $changed]}]
  set anchor_y [expr {$sum_y / [llength $changed]}]
  lassign [core_box] core_left core_bottom core_right core_top
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  for {set side 40.0} {$side <= 400.0} {set side [expr {$side + 20.0}]} {
    set area [list [expr {max($core_left, $anchor_x - $side / 2)}] [expr {max($core_bottom, $anchor_y - $side / 2)}] \
                   [expr {min($core_right, $anchor_x + $side / 2)}] [expr {min($core_top, $anchor_y + $side / 2)}]]
    lassign [lmap value $area { to_dbu $value }] x1 y1 x2 y2
    foreach box $obstacles {
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      if {[microns [$box yMax]] <= $anchor_y} {
        lset area 1 [expr {max([lindex $area 1], [microns [$box yMax]])}]
      } elseif {[microns [$box yMin]] >= $anchor_y} {
        lset area 3 [expr {min([lindex $area 3], [microns [$box yMin]])}]
      }
    }
    lassign [lmap value $area { to_dbu $value }] x1 y1 x2 y2
    set free 0.0
    foreach item $fill {
      lassign $item x y width size
      if {$width >= $widest && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set free [expr {$free + $size}] }
    }
    if {$free >= $needed} break
  }
}
lassign [lmap value $area { to_dbu $value }] x1 y1 x2 y2
utl::info FLW 1022 [format "ECO area (%.1f %.1f) (%.1f %.1f) for %.0f um2 of new cells" {*}$area [expr {$needed / 3}]]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} continue
  utl::info FLW 1028 [format "Blockage (%.1f %.1f) (%.1f %.1f) removed" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
  odb::dbBlockage_destroy $blockage
}

# Of equal nets the nearest is read, and one with eight loads already only if
# it lies 200 um nearer than any other
set fanout  8
set penalty [to_dbu 200.0]
set centre_x [to_dbu [expr {([lindex $area 0] + [lindex $area 2]) / 2}]]
set centre_y [to_dbu [expr {([lindex $area 1] + [lindex $area 3]) / 2}]]
eco::settle_data $centre_x $centre_y $fanout $penalty

# Taps on signed-off nets
# A signed-off driver keeps its size where a larger cell has no room, and one
# that drove the new logic directly was loaded past its strength (the slice
# parity result from an a21oi_1 at 0.72 ns slope, -0.52 ns after repair).
# Each signed-off net that the new logic reads is traced back through the
# flow's buffers to the gate that forms it, and a new buffer beside that gate
# drives the new loads. Corridor buffers, which carry nets across the SRAM
# stack, are not passed.
set made_set {}
foreach inst $eco::made { dict set made_set $inst 1 }
set tapped_nets {}
foreach inst $eco::made {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $made_set [$driver getInst]]} continue
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] &&
           ![string match corridor_* [[$driver getInst] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input eq "NULL"} break
      set upstream [net_driver $input]
      if {$upstream eq ""} break
      set net $input
      set driver $upstream
    }
    dict lappend tapped_nets [$net getName] $iterm
  }
}
dict for {name loads} $tapped_nets {
  set net [$block findNet $name]
  set tap_name [eco::new_name]
  set tap [eco::new_inst sg13g2_buf_4 $tap_name]
  set tap_net [odb::dbNet_create $block ${tap_name}_net]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] driver_x driver_y
  dict set eco::home $tap_name [list $driver_x $driver_y]
  utl::info FLW 1030 [format "%s taps %s from %s, %.0f um from the area, for %d loads" $tap_name $name \
    [$driver getName] [microns [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]] [llength $loads]]
}
utl::info FLW 1029 "[dict size $tapped_nets] signed-off nets tapped"

eco::spread $area 20
eco::settle_constants {0 sg13g2_tielo 1 sg13g2_tiehi} $fanout

set masters {}
foreach inst $eco::made { dict incr masters [[$inst getMaster] getName] }
set file [open $work/eco_cells.txt w]
puts $file [join [lmap inst $eco::made { $inst getName }] \n]
close $file
utl::info FLW 1023 "[llength $eco::made] cells added: [lsort -stride 2 $masters]"

# ------------------------------------------------------------------------------
# Legalization with unchanged cells locked
# ------------------------------------------------------------------------------

set made_names {}
foreach inst $eco::made { dict set made_names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $made_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A region holds the new logic in its area while it is legalized, and is
# removed again. Without it, cells that start together at the edge nearest
# their inputs spill out of the area. Taps beside a driver inside the area
# join it too, because the legalizer keeps other cells out of a region.
# ECO_REGION=0 leaves the region out, for new logic whose inputs lie so far
# away that the spread draws it to one corner of the area.
set use_region [expr {![info exists ::env(ECO_REGION)] || $::env(ECO_REGION) ne "0"}]
if {$use_region} {
  lassign [snap_box_inwards $area] rx1 ry1 rx2 ry2
  set region [odb::dbRegion_create $block eco_room]
  odb::dbBox_create $region $rx1 $ry1 $rx2 $ry2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region eco_room]
  foreach inst $eco::made {
    set where [dict get $eco::home [$inst getName]]
    if {$where eq "area"} {
      $group addInst $inst
    } else {
      lassign $where x y
      if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} { $group addInst $inst }
    }
  }
}

if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {$use_region} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
check_placement -verbose

set outside 0
foreach inst $eco::made {
  if {[dict get $eco::home [$inst getName]] ne "area"} continue
  lassign [$inst getLocation] x y
  if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} { incr outside }
}
utl::info FLW 1024 "$outside new cells legalized outside the ECO area"

# ------------------------------------------------------------------------------
# Clock, reset, scan
# ------------------------------------------------------------------------------

eco::settle_controls $fanout $penalty

set flops {}
foreach inst $eco::made {
  if {[scan_is_flop $inst]} { lappend flops $inst }
}
eco::stitch $flops [to_dbu 20.0]

# The partition's port budgets count from the mean clock arrival at its
# registers, which the gated table entries set near 1.66 ns at the slow
# corner. 31 new flops hung straight on the register tree's leaves, at about
# 1.47 ns, pulled that mean 2 ps earlier, and the lookup result output, which
# the signed-off partition meets by 2 ps, missed by 0.24 ps. The new flops
# therefore hang, eight at most, on clock buffers of their own, which bring
# them near the mean. The flops are taken in order of place, east to west
# and then north to south, so that each buffer serves neighbours.
set clock_buffer [expr {[info exists ::env(ECO_CLOCK_BUFFER)] ? $::env(ECO_CLOCK_BUFFER) : "sg13g2_buf_8"}]
set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax != $bx ? $ax - $bx : $ay - $by}
}}} $flops]
set groups [expr {([llength $ordered] + $fanout - 1) / $fanout}]
set size [expr {([llength $ordered] + $groups - 1) / $groups}]
set clock_buffers {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set sum_x 0
  set sum_y 0
  set leaf ""
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set iterm [$inst findITerm CLK]
    if {$leaf eq ""} { set leaf [$iterm getNet] }
    $iterm disconnect
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set clock_name eco_clock_[expr {$group + 1}]
  set buffer [eco::new_inst $clock_buffer $clock_name]
  dict set eco::home $clock_name area
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
  # The leaf that the group's first flop had taken, now with room again
  [$buffer findITerm A] connect $leaf
  set net [odb::dbNet_create $block ${clock_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach inst $members { [$inst findITerm CLK] connect $net }
}
utl::info FLW 1031 "[llength $clock_buffers] clock buffers ($clock_buffer) for [llength $flops] new flops"

# Legalization of the clock buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $clock_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set file [open $work/eco_cells.txt a]
puts $file [join [lmap inst $clock_buffers { $inst getName }] \n]
close $file
global_connect

foreach inst $clock_buffers {
  set leaf [[$inst findITerm A] getNet]
  utl::info FLW 1032 "[$inst getName] on [$leaf getName] ([llength [net_loads $leaf]] loads), drives [llength [net_loads [[$inst findITerm X] getNet]]]"
}
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  utl::info FLW 1025 "[$inst getName] on [$clock getName] ([llength [net_loads $clock]] loads)"
}

eco::check $new $skip_ports

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

set touched {}
foreach inst $eco::made {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco::net_pins $net]} {
    dict set touched $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [eco::cell_state $inst]} { incr moved }
}
set cleared [eco::clear_wires $touched]
utl::info FLW 1026 "[dict size $touched] nets touched, wires of $cleared removed, $moved old cells moved"

global_route -end_incremental

eco::route $work/eco_route_drc.rpt

# The post-route repair that follows fills the rows
write_db $result
