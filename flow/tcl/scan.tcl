# ------------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching
# ------------------------------------------------------------------------------

# Plain flops and their scan twins
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc scan_is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# Every plain flop becomes its scan twin with the test enable on the given port.
# The scan input is looped back to the flop's own output until the chains are
# stitched, so that no input floats.
proc scan_replace_flops {enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count  0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $pins Q]} {
      dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    dict for {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect [dict get $pins Q]
    incr count
  }

  set plain 0
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} { incr plain }
  }
  if {$plain} {
    utl::error FLW 901 "$plain flops were left without a scan twin"
  }
  utl::info FLW 902 "Replaced $count flops with scan flops"
  return $count
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The port that clocks an instance, found through clock gates and buffers
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} { set next [$cell findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc scan_flops_of_clock {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst] && [scan_clock_root $inst] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Ordering by location
# ------------------------------------------------------------------------------

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One pass over horizontal bands, in the given vertical direction, reversing
# the horizontal direction from band to band
proc scan_serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  set previous ""
  set flip 0
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item row x inst
    if {$row ne $previous} {
      if {$previous ne ""} {
        lappend ordered {*}[expr {$flip ? [lreverse $line] : $line}]
        set flip [expr {!$flip}]
      }
      set line {}
      set previous $row
    }
    lappend line $inst
  }
  if {$previous ne ""} {
    lappend ordered {*}[expr {$flip ? [lreverse $line] : $line}]
  }
  return $ordered
}

# Split the flops into vertical strips of equal count, one for each chain.
# Each chain runs down the west half of its strip and back up the east half,
# so that both of its ends lie at the top of the block.
proc scan_order {flops count band} {
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_centre $inst] 0] $inst }]]
  set total [llength $by_x]
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set strip [lmap item [lrange $by_x [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]] { lindex $item 1 }]
    set half [expr {[llength $strip] / 2}]
    set down [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $band down]
    set up   [scan_serpentine [lrange $strip $half end] $band up]
    lappend chains [concat $down $up]
  }
  return $chains
}

# Move a flop that must not end a chain (a synchronizer's first stage) away
# from the end.
proc scan_keep_from_end {chain patterns} {
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set name [[lindex $chain $k] getName]
    set barred 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} break
  }
  if {$k < 0 || $k == [llength $chain] - 1} { return $chain }
  set last [lindex $chain $k]
  return [concat [lreplace $chain $k $k] [list $last]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The net that the chain's first flop reads: the scan-in port's own net, or
# the output of the buffer that the flow put at the port.
proc scan_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Drive the scan-out port from the chain's last flop. A port buffer, if the
# flow placed one, is kept and fed from the flop. The tie cell that held the
# port low is removed once it drives nothing.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old   [$bterm getNet]
  set driver [net_driver $old]
  if {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$old eq "NULL"} {
    return
  }
  if {[llength [$old getBTerms]] == 0 && [llength [net_loads $old]] == 0} {
    set driver [net_driver $old]
    if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $old
    return
  }

  # A tie net that keeps other loads must not keep the name of a port that
  # has left it, or the written netlist drives that port twice.
  set named [$block findBTerm [$old getName]]
  if {$named ne "NULL" && [$named getNet] ne $old} {
    $old rename "[string map {\[ _ \] {}} [$old getName]]_tie"
  }
}

proc scan_link {chain in_port out_port} {
  set source [scan_head_net $in_port]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $source
    set source [[$inst findITerm Q] getNet]
  }
  scan_drive_port $out_port $source
  utl::info FLW 903 "Chain $in_port to $out_port: [llength $chain] flops"
}
