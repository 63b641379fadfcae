# ------------------------------------------------------------------------------
# picture.tcl
# Layout as rectangles for the run records
# ------------------------------------------------------------------------------

# One line for each rectangle: kind, then the corners in um
source $::env(DSK_FLOW)/tcl/common.tcl
set source [expr {[info exists ::env(PICTURE_SOURCE)] ? $::env(PICTURE_SOURCE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$source.odb

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc emit {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Cells named in PICTURE_NEW_CELLS, one name a line, are drawn as new, so that
# an ECO's cells stand out
set new_cells {}
if {[info exists ::env(PICTURE_NEW_CELLS)] && $::env(PICTURE_NEW_CELLS) ne ""} {
  set file [open $::env(PICTURE_NEW_CELLS)]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set new_cells $name 1 }
  }
  close $file
  if {![dict size $new_cells]} { utl::error FLW 1200 "No cell named in $::env(PICTURE_NEW_CELLS)" }
}

# Cells whose names match PICTURE_NEW_PATTERN are drawn as new too
if {[info exists ::env(PICTURE_NEW_PATTERN)] && $::env(PICTURE_NEW_PATTERN) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_NEW_PATTERN) [$inst getName]]} { dict set new_cells [$inst getName] 1 }
  }
  if {![dict size $new_cells]} { utl::error FLW 1202 "No cell matches $::env(PICTURE_NEW_PATTERN)" }
}

emit $out die [$block getDieArea]
set drawn_new 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit $out macro [$inst getBBox]
  } elseif {[$master isCore] && ![$master isFiller]} {
    if {[dict exists $new_cells [$inst getName]]} {
      emit $out new [$inst getBBox]
      incr drawn_new
    } else {
      emit $out cell [$inst getBBox]
    }
  }
}
if {$drawn_new != [dict size $new_cells]} {
  utl::error FLW 1201 "$drawn_new of [dict size $new_cells] new cells found in the layout"
}
foreach blockage [$block getBlockages] {
  emit $out blockage [$blockage getBBox]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < [to_dbu 10.0]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1 TopMetal2}} { emit $out $layer $wire }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  emit $out pin [$bterm getBBox]
}
close $out
