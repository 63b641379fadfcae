# ------------------------------------------------------------------------------
# clear_channel.tcl
# Plane partition cells out of the SRAM pin channel
# ------------------------------------------------------------------------------

# The pin channel opens only to the east, and its mouth has fewer horizontal
# tracks than the nets that cross it. The placer also draws in cells that
# serve the north pins or the logic below, and each adds one or two crossings.
# A cell whose nets would cross the mouth fewer times from outside is moved to
# the centroid of its pins outside the channel before the tree is built. A
# cell joined to an SRAM pin in the channel stays. Moves that gain nothing are
# left out: taken together they added crossings.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hooks are sourced inside a procedure, so the bounds are global. They are
# taken from the placed SRAMs. The channel reaches 2 um into both data SRAMs,
# where their pins lie.
proc sram_boxes {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
  }
  return [lsort -real -index 1 $boxes]
}

set ::dbu $dbu
set data   [sram_boxes RM_IHPSG13_2P_256x32_c2_bm_bist]
set parity [sram_boxes RM_IHPSG13_2P_256x16_c2_bm_bist]
if {[llength $data] != 2 || [llength $parity] != 1} {
  utl::error FLW 952 "Expected two data SRAMs and one parity SRAM"
}
set ::stack_east     [lindex $data 0 2]
set ::stack_bottom   [lindex $parity 0 1]
set ::channel_bottom [expr {[lindex $data 0 3] - 2.0}]
set ::channel_top    [expr {[lindex $data 1 1] + 2.0}]
set corridor_x       [expr {$::stack_east + 6.0}]
utl::info FLW 953 [format "Pin channel from %.2f to %.2f um, east end at %.2f um" $::channel_bottom $::channel_top $::stack_east]

proc in_channel {x y} {
  return [expr {$x < $::stack_east && $y > $::channel_bottom && $y < $::channel_top}]
}

proc term_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set moved 0
foreach pass {1 2 3 4 5} {
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
    lassign [$inst getLocation] x y
    if {![in_channel [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]} continue

    set cost_inside  0
    set cost_outside 0
    set points {}
    set keep 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getITermCount] + [$net getBTermCount] > 16} continue
      set here 0
      set there {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [term_xy $other] ox oy
        if {[in_channel $ox $oy]} {
          set here 1
          if {[[[$other getInst] getMaster] isBlock]} { set keep 1 }
        } else {
          lappend there [list $ox $oy]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend there [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
      if {[llength $there]} { incr cost_inside }
      if {$here} { incr cost_outside }
      lappend points {*}$there
    }
    if {$keep || $cost_outside >= $cost_inside || ![llength $points]} continue

    set cx [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    if {$cx < $::stack_east && $cy > $::stack_bottom} { set cx $corridor_x }
    lappend moves [list $inst $cx $cy]
  }
  if {![llength $moves]} break

  foreach move $moves {
    lassign $move inst cx cy
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  incr moved [llength $moves]
  utl::info FLW 950 "Pass $pass moved [llength $moves] cells out of the pin channel"
}

detailed_placement
utl::info FLW 951 "Moved $moved cells out of the pin channel"
estimate_parasitics -placement
