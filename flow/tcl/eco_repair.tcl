# ------------------------------------------------------------------------------
# eco_repair.tcl
# Repair after the ECO with signed-off cells in place
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/eco_logic.tcl

set source $::env(REPAIR_SOURCE)
set result $::env(REPAIR_RESULT)
set sdc    [expr {[info exists ::env(REPAIR_SDC)] ? $::env(REPAIR_SDC) : $::env(FLOW_SDC)}]
set work   [file dirname $result]
set rules  [expr {[info exists ::env(REPAIR_RCX_RULES)] ? $::env(REPAIR_RCX_RULES) : "$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"}]
set scales [expr {[info exists ::env(REPAIR_RC_SCALE)] ? $::env(REPAIR_RC_SCALE) : {slow 1.12 fast 0.88}}]
file mkdir $work

# ------------------------------------------------------------------------------
# Extraction and state
# ------------------------------------------------------------------------------

# As in the partition's repair: the extractor runs in a session of its own on
# the written file, each corner reads a copy scaled as sign-off scales it, and
# flat names that hold a slash get another divider.
proc read_extracted {database stem} {
  set spef $::work/$stem.spef
  set script [open $::work/$stem.extract.tcl w]
  puts $script "read_db {$database}"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file {$::rules}"
  puts $script "write_spef {$spef}"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::work/$stem.extract.tcl >& $::work/$stem.extract.log

  set file [open $spef]
  set text [read $file]
  close $file
  set divider /
  if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} [string range $text 0 [string first *D_NET $text]]]} {
    set divider |
    regsub -line {^\*DIVIDER /} $text {*DIVIDER |} text
  }
  foreach corner $::env(CORNERS) {
    set scale [expr {[dict exists $::scales $corner] ? [dict get $::scales $corner] : 1}]
    set copy $::work/$stem.$corner.spef
    set file [open $copy w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    sta::set_path_divider $divider
    read_spef -corner $corner $copy
    sta::set_path_divider /
  }
}

proc report_state {title} {
  puts "eco_repair: $title"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco_repair: %-5s setup %8.3f ns  hold %8.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc repair_clean {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} { return 0 }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
                && [sta::max_fanout_violation_count] == 0}]
}

# ------------------------------------------------------------------------------
# Cells of the signed-off partition
# ------------------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_SOURCE)
set signed_off {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isFiller]} { dict set signed_off [$inst getName] 1 }
}
set signed_off_nets {}
foreach net [[[$start_db getChip] getBlock] getNets] {
  if {![$net isSpecial]} { dict set signed_off_nets [$net getName] [eco::net_pins $net] }
}
odb::dbDatabase_destroy $start_db

# ------------------------------------------------------------------------------
# Routed ECO database
# ------------------------------------------------------------------------------

read_db $source
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
read_extracted $source routed
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_state "before repair"

set block [ord::get_db_block]
lassign [lmap value [core_box] { to_dbu $value }] core_left core_bottom core_right core_top

# Signed-off nets that the change left as they were are not repaired. This
# keeps the repair on the new logic and its taps, and a three-pin net of the
# signed-off partition stopped repair_design in the third round (RSZ-0074, a
# global route to 2 of its 3 loads). The antenna repair must reach them, so
# they are released again before routing.
proc hold_signed_off_nets {hold} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $::signed_off_nets $name] && [dict get $::signed_off_nets $name] eq [eco::net_pins $net]} {
      $net setDoNotTouch $hold
      incr count
    }
  }
  return $count
}

# A resized signed-off cell that overlaps another cell or a blockage as
# placed gets its size back and is left alone from then on
proc undo_resizes {before_insts} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {![dict exists $::signed_off [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set undone 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::signed_off $name]} continue
    set old_master [lindex [dict get $before_insts $name] 0]
    if {[[$inst getMaster] getName] eq $old_master} continue
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= $::core_right && [$box yMax] <= $::core_top}]
    foreach other [dict get $rows [$box yMin]] {
      lassign $other left right other_name
      if {$other_name ne $name && $left < [$box xMax] && $right > [$box xMin]} { set fits 0 }
    }
    foreach other $blockages {
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
          [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} { set fits 0 }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      $inst setDoNotTouch 1
      incr undone
    }
  }
  utl::info FLW 990 "$kept signed-off cells resized in place, $undone resizes undone"
  return $undone
}

# Signed-off cells whose place or orientation differs from the round's start
proc moved_signed_off {before_insts} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::signed_off $name]} continue
    if {[lrange [dict get $before_insts $name] 1 end] ne [lrange [eco::cell_state $inst] 1 end]} { incr moved }
  }
  return $moved
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Every signed-off cell keeps its place, because the four instances share one
# abstract and the frozen layout is compared cell by cell
set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {

  # State before the round

  set before_insts {}
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [eco::cell_state $inst]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [eco::net_pins $net]
  }

  # Repair

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  utl::info FLW 994 "[hold_signed_off_nets 1] signed-off nets left as they are"
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing_helper -setup
    if {![undo_resizes $before_insts]} break
  }
  repair_timing_helper -hold
  undo_resizes $before_insts
  hold_signed_off_nets 0

  # Legalization of new cells only

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $signed_off [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set moved [moved_signed_off $before_insts]
  if {$moved} {
    utl::error FLW 991 "$moved signed-off cells moved in legalization"
  }

  # Routing of the touched nets

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [eco::cell_state $inst]} continue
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
  set cleared [eco::clear_wires $touched]
  utl::info FLW 992 "[dict size $touched] nets touched, wires of $cleared removed"

  global_route -end_incremental

  eco::route $work/repair_route_drc.rpt

  # Diodes are placed by the antenna repair itself
  set moved [moved_signed_off $before_insts]
  if {$moved} {
    utl::warn FLW 993 "$moved signed-off cells moved by antenna repair"
  }

  # Fill and result

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $result

  read_extracted $result round_$round
  report_state "after round $round"
  if {[repair_clean]} break
}
