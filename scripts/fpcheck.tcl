# ------------------------------------------------------------------------------
# fpcheck.tcl
# Floorplan, pin, keep-out, channel, scan and layer targets
# ------------------------------------------------------------------------------

set level  $::env(FPCHECK_LEVEL)
set file   $::env(FPCHECK_FILE)
set checks $::env(FPCHECK_CHECKS)
set ::failures {}

proc fail {message} { lappend ::failures $message }
proc note {message} { puts "fpcheck: $message" }

if {[file extension $file] eq ".odb"} {
  read_db $file
} else {
  read_lef $::env(FPCHECK_PLATFORM)/lef/sg13g2_tech.lef
  read_lef $::env(FPCHECK_PLATFORM)/lef/sg13g2_stdcell.lef
  foreach lef [glob $::env(FPCHECK_SRAMS)/RM_IHPSG13_2P_256x*_c2_bm_bist.lef] { read_lef $lef }
  if {$level eq "top"} { read_lef $::env(FPCHECK_VIEWS)/dsk_plane.lef }
  read_def $file
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set width [expr {$die_right - $die_left}]

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# A wire's layer, or a via's lower layer
proc wire_layer {wire} {
  if {![$wire isVia]} { return [[$wire getTechLayer] getName] }
  set via [$wire getTechVia]
  if {$via eq "NULL"} { set via [$wire getBlockVia] }
  return [[$via getBottomLayer] getName]
}

proc block_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Outline and utilization at the start
# ------------------------------------------------------------------------------

proc start_utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set start [[$db getChip] getBlock]
  set scale [expr {double([$start getDbUnitsPerMicron]) * [$start getDbUnitsPerMicron]}]
  set area 0.0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && ![$master isFiller])} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core [$start getCoreArea]
  set util [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  odb::dbDatabase_destroy $db
  return $util
}

if {"outline" in $checks} {
  if {$level eq "plane"} {
    # The repaired database is a flow variant of its own, whose floorplan
    # stays with the base variant. The ECO names the signed-off floorplan.
    if {[info exists ::env(FPCHECK_START)] && $::env(FPCHECK_START) ne ""} {
      set start $::env(FPCHECK_START)
    } else {
      set start [file join [file dirname $file] 2_1_floorplan.odb]
      if {![file exists $start]} {
        set start [file join [file dirname [file dirname $file]] base 2_1_floorplan.odb]
      }
    }
    if {[file exists $start] && $::env(FPCHECK_UTILIZATION) ne ""} {
      set util [start_utilization $start]
      note [format "utilization at the start %.1f%% (target %s%%)" $util $::env(FPCHECK_UTILIZATION)]
      if {abs($util - $::env(FPCHECK_UTILIZATION)) > 1.0} {
        fail [format "utilization at the start is %.1f%%, not %s%% within one point" $util $::env(FPCHECK_UTILIZATION)]
      }
    } else {
      fail "no floorplan database beside $file to measure the utilization at the start"
    }
    set stack_east 0.0
    foreach inst [block_macros] {
      set stack_east [expr {max($stack_east, [lindex [box_of $inst] 2])}]
    }
    set corridor [expr {$core_right - $stack_east}]
    note [format "corridor east of the SRAM stack %.1f um" $corridor]
    if {$corridor < 70.0} { fail [format "the corridor east of the stack is %.1f um, less than 70" $corridor] }
  } else {
    note [format "die %.1f x %.1f um" $width [expr {$die_top - $die_bottom}]]
    foreach {name x y} {u_plane0 30 330 u_plane1 860 30 u_plane2 1690 30 u_plane3 2520 30} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "$name is missing"; continue }
      lassign [box_of $inst] x1 y1
      if {abs($x1 - $x) > 0.5 || abs($y1 - $y) > 0.5} {
        fail [format "%s lies at (%.2f, %.2f), not (%d, %d)" $name $x1 $y1 $x $y]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  lassign [box_of $bterm] x1 y1 x2 y2
  if {abs($y2 - $::die_top) < 0.01}    { return north }
  if {abs($y1 - $::die_bottom) < 0.01} { return south }
  if {abs($x2 - $::die_right) < 0.01}  { return east }
  if {abs($x1 - $::die_left) < 0.01}   { return west }
  return inside
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [[$box getTechLayer] getName] }
  }
  return ""
}

proc pin_x {bterm} {
  lassign [box_of $bterm] x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2}]
}

proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} { return $bit }
  return 0
}

# Pins whose order along the edge must follow the key
proc check_order {pins key what} {
  set by_x [lsort -real -index 0 [lmap pin $pins { list [pin_x $pin] [{*}$key [$pin getName]] [$pin getName] }]]
  set previous -1
  foreach item $by_x {
    lassign $item x rank name
    if {$rank < $previous} {
      fail "$name breaks the $what order along its edge"
      return
    }
    set previous $rank
  }
}

proc plane_lane_rank {name} {
  regexp {rx_lane([0-9])} $name -> lane
  return [expr {$lane * 100 + [bit_of $name]}]
}

proc top_lane_rank {name} {
  regexp {rx([0-9])_lane([0-9])} $name -> plane lane
  return [expr {$plane * 1000 + $lane * 100 + [bit_of $name]}]
}

if {"pins" in $checks} {
  set lanes {}
  set north {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set x [pin_x $bterm]
    if {$level eq "plane"} {
      if {[string match rx_lane* $name]} {
        if {$side ne "south"} { fail "$name is on the $side edge, not south" }
        if {$x < $die_left + 0.4 * $width} { fail [format "%s at x = %.2f lies west of the east 60%% of the south edge" $name $x] }
        lappend lanes $bterm
      } else {
        if {$side ne "north"} { fail "$name is on the $side edge, not north" }
        if {[regexp {^(lkp_|head_|lead|flush|rd_req|clk|rst_n)} $name]} {
          set centre [expr {$die_left + $width / 2}]
          if {abs($x - $centre) > 40.0} {
            fail [format "%s at x = %.2f lies outside the lookup window %.0f..%.0f um" $name $x [expr {$centre - 40}] [expr {$centre + 40}]]
          }
        } elseif {$x < 705.0 || $x > 787.0} {
          fail [format "%s at x = %.2f lies outside the corridor window 705..787 um" $name $x]
        }
        if {[pin_layer $bterm] ni {Metal2 Metal4}} { fail "$name is on [pin_layer $bterm], not Metal2 or Metal4" }
        lappend north $bterm
      }
    } else {
      switch -glob -- $name {
        rx*     { set want south; lappend lanes $bterm }
        cell_*  { set want north }
        clk     -
        rst_n   { set want north
                  if {abs($x - ($die_left + $width / 2)) > 0.1 * $width} {
                    fail [format "%s at x = %.2f is not at the centre of the north edge" $name $x]
                  } }
        default { set want east }
      }
      if {$side ne $want} { fail "$name is on the $side edge, not $want" }
      if {[string match rx* $name] && $x < 300.0} { fail [format "%s at x = %.2f lies under the keep-out" $name $x] }
    }
  }

  # North pins alternate between Metal2 and Metal4 from west to east
  set previous ""
  foreach item [lsort -real -index 0 [lmap pin $north { list [pin_x $pin] [pin_layer $pin] [$pin getName] }]] {
    lassign $item x layer name
    if {$layer eq $previous} { fail "$name repeats $layer beside its western neighbour" }
    set previous $layer
  }
  check_order $lanes [expr {$level eq "plane" ? "plane_lane_rank" : "top_lane_rank"}] lane
  note "[llength [$block getBTerms]] pins checked"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

if {"macros" in $checks} {
  foreach inst [block_macros] {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { fail "[$inst getName] has orientation $orient, not N or MX" }
  }
  # The table band lies between the stack and the north edge. The north data
  # SRAM faces up into it, the south data SRAM faces down into the lane logic,
  # and the parity SRAM faces up from the south edge.
  if {$level eq "plane"} {
    set top_edge 0.0
    foreach inst [block_macros] {
      lassign [box_of $inst] x1 y1 x2 y2
      if {abs($x1 - $core_left) > 0.01} { fail "[$inst getName] does not stand against the west edge" }
      set top_edge [expr {max($top_edge, $y2)}]
    }
    set band [expr {$core_top - $top_edge}]
    note [format "table band under the north edge %.2f um" $band]
    if {$band < 400.0} {
      fail [format "the table band under the north edge is %.2f um, less than 400 um" $band]
    }
    foreach inst [block_macros] {
      lassign [box_of $inst] x1 y1 x2 y2
      set orient [$inst getOrient]
      if {$y2 == $top_edge && $orient ne "MX"} { fail "[$inst getName] at the top of the stack does not face the table band" }
      if {$y2 != $top_edge && abs($y1 - $core_bottom) > 0.01 && $orient ne "R0"} {
        fail "[$inst getName] at the foot of the stack does not face the lane logic"
      }
      if {abs($y1 - $core_bottom) <= 0.01 && $orient ne "MX"} { fail "[$inst getName] on the south edge does not face up" }
    }
  }
  note "[llength [block_macros]] macros checked"
}

# ------------------------------------------------------------------------------
# Keep-out at the south-west corner
# ------------------------------------------------------------------------------

if {"keepout" in $checks && $level eq "top"} {
  set keepout [list $die_left $die_bottom [expr {$die_left + 300.0}] [expr {$die_bottom + 300.0}]]
  foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $keepout]} { fail "[$inst getName] lies in the keep-out" }
  }

  # Every layer below TopMetal2 is obstructed over the keep-out, and carries
  # no wire there
  set tech [[ord::get_db] getTech]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [box_of $obstruction] eq [box_of $obstruction]} {
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
        lassign $keepout kx1 ky1 kx2 ky2
        if {$x1 <= $kx1 && $y1 <= $ky1 && $x2 >= $kx2 && $y2 >= $ky2} { set covered 1 }
      }
    }
    if {!$covered} { fail "no routing obstruction on $layer covers the keep-out" }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [wire_layer $wire]
        if {$layer eq "TopMetal2"} continue
        set box [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
        if {[overlaps $box $keepout]} {
          fail "[$net getName] has a $layer shape in the keep-out"
          break
        }
      }
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box_of $blockage] x1 y1 x2 y2
    if {$x1 <= 0.0 && $y1 <= 0.0 && $x2 >= 300.0 && $y2 >= 300.0 && [$blockage getMaxDensity] == 0} { set blocked 1 }
  }
  if {!$blocked} { fail "no placement blockage covers the keep-out" }
}

# ------------------------------------------------------------------------------
# Channels between partitions
# ------------------------------------------------------------------------------

if {"channels" in $checks && $level eq "top"} {
  set planes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dsk_plane"} { lappend planes [list {*}[box_of $inst] [$inst getName]] }
  }
  if {[llength $planes] != 4} { fail "[llength $planes] dsk_plane instances found, not 4" }

  # Neighbours along the row, measured between outlines
  set planes [lsort -real -index 0 $planes]
  foreach west [lrange $planes 0 end-1] east [lrange $planes 1 end] {
    lassign $west - west_bottom west_right west_top west_name
    lassign $east east_left east_bottom - east_top east_name
    set gap [expr {$east_left - $west_right}]
    note [format "channel %s to %s %.2f um" $west_name $east_name $gap]
    if {$gap <= 0.0} {
      fail [format "channel %s to %s is %.2f um, the outlines touch or overlap" $west_name $east_name $gap]
    } elseif {$gap > 40.0} {
      fail [format "channel %s to %s is %.2f um wide, more than 40" $west_name $east_name $gap]
    }
    if {min($west_top, $east_top) <= max($west_bottom, $east_bottom)} {
      fail "$west_name and $east_name do not face each other across their channel"
    }
  }
} elseif {"channels" in $checks} {
  note "channels are measured at the top only"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# What a net reaches through buffers: scan inputs of flops, scan inputs of a
# partition (which carry on at its scan output) and scan output ports
proc reach {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst [[$inst findITerm Q] getNet]]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      lappend found [list block $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    } elseif {$depth < 16 && ([string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell])} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[reach $output [expr {$depth + 1}]] }
    }
  }
  return $found
}

# The elements of the chain from a scan-in port, and the port that ends it
proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set elements {}
  for {set step 0} {$step < 100000} {incr step} {
    set next [reach $net]
    if {[llength $next] != 1} { return [list $elements ""] }
    lassign [lindex $next 0] kind object net
    if {$kind eq "port"} { return [list $elements [$object getName]] }
    lappend elements $object
    if {$net eq "NULL"} { return [list $elements ""] }
  }
  return [list $elements ""]
}

if {"scan" in $checks} {
  set expected [expr {$level eq "plane" ? 2 : 10}]
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr total }
  }
  set chains 0
  set stitched 0
  set loose {}
  for {set i 0} {$i < $expected} {incr i} {
    if {[$block findBTerm "scan_in\[$i\]"] eq "NULL"} { fail "scan_in\[$i\] does not exist"; continue }
    lassign [trace_chain "scan_in\[$i\]"] flops end
    if {$end eq "scan_out\[$i\]" && [llength $flops]} {
      incr chains
      incr stitched [llength [lsearch -all -inline -not -glob [lmap inst $flops { [$inst getMaster] isBlock }] 1]]
      note "chain $i: [llength $flops] elements"
    } else {
      lappend loose $i
    }
  }
  if {$chains == 0 && $total > 0} {
    note "no chain is stitched yet; $total scan flops are mapped"
  } elseif {$chains != $expected} {
    fail "$chains scan chains found, $expected expected (chains $loose do not reach their scan_out)"
  } elseif {$stitched != $total} {
    fail "[expr {$total - $stitched}] of $total scan flops are on no chain"
  }
}

# ------------------------------------------------------------------------------
# Routing and supply layers
# ------------------------------------------------------------------------------

if {"layers" in $checks} {
  if {$level eq "plane"} {
    set want_min Metal2
    set want_max Metal5
    set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
  } else {
    set want_min Metal2
    set want_max TopMetal1
    set supply_layers {Metal1 TopMetal1 TopMetal2}
  }
  if {$::env(FPCHECK_MIN_LAYER) ne $want_min || $::env(FPCHECK_MAX_LAYER) ne $want_max} {
    fail "the flow routes $::env(FPCHECK_MIN_LAYER) to $::env(FPCHECK_MAX_LAYER), not $want_min to $want_max"
  }
  # Signal wires above the top layer are the sign-off routing check's, so
  # only the grid's layers are held here
  set used {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        # Straps only: via stacks leave short landing patches on the layers
        # they pass
        foreach wire [$swire getWires] {
          if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $::dbu} {
            dict set used [wire_layer $wire] 1
          }
        }
      }
    }
  }
  foreach layer [dict keys $used] {
    if {$layer ni $supply_layers} { fail "the grid uses $layer, outside $supply_layers" }
  }
  set top_supply [lindex $supply_layers end]
  if {![dict exists $used $top_supply]} { fail "the grid has no $top_supply straps" }
  if {$level eq "plane"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]" }
        }
      }
    }
  }
  note "grid layers: [lsort [dict keys $used]]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach message $::failures { puts "FPCHECK FAIL $message" }
if {[llength $::failures]} {
  puts "FPCHECK FAIL: [llength $::failures] findings for $level ($file)"
  exit 1
}
puts "FPCHECK PASS: $level ($checks)"
