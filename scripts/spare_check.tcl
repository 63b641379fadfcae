# ------------------------------------------------------------------------------
# spare_check.tcl
# Spare islands, their contents and reach
# ------------------------------------------------------------------------------

set ::failures {}
proc fail {message} { lappend ::failures $message }

read_db $::env(SPARE_CHECK_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach $::env(SPARE_CHECK_REACH)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set islands {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    dict lappend islands $number $inst
    continue
  }
  if {[$master isBlock] || [$master isFiller]} continue
  if {[regexp {^sg13g2_(antenna|fill|decap)} [$master getName]]} continue
  lappend logic $inst
}
if {![dict size $islands]} { fail "no spare island (no cell named spare_N_*)" }

# Contents, and no spare input left open but the diodes'
set centres {}
dict for {number cells} $islands {
  set counts {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        fail "island $number: input [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  foreach {master count} $::env(SPARE_CHECK_CELLS) {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found < $count} { fail "island $number holds $found of $count $master" }
  }
  lappend centres [list $number [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

set largest 0.0
set farthest ""
if {[llength $centres]} {
  foreach inst $logic {
    lassign [centre $inst] x y
    set best ""
    foreach item $centres {
      lassign $item number cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best > $largest} {
      set largest $best
      set farthest [$inst getName]
    }
  }
  if {$largest > $reach} {
    fail [format "%s lies %.1f um from the nearest island, over the bound of %.1f um" $farthest $largest $reach]
  }
}

puts [format "spare_check: %d islands, %d logic cells, largest distance %.1f um (%s), bound %.1f um" \
  [dict size $islands] [llength $logic] $largest $farthest $reach]
if {[llength $::failures]} {
  foreach message [lrange $::failures 0 19] { puts "SPARE_CHECK FAIL $message" }
  if {[llength $::failures] > 20} { puts "SPARE_CHECK FAIL and [expr {[llength $::failures] - 20}] more" }
  exit 1
}
puts "SPARE_CHECK PASS"
