# ------------------------------------------------------------------------------
# spare_place.tcl
# Spare cell islands on a routed block
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl
source $::env(DSK_FLOW)/tcl/eco_logic.tcl

set result $::env(SPARE_RESULT)
set work   [file dirname $result]
file mkdir $work

read_db $::env(SPARE_SOURCE)
set block [ord::get_db_block]
set db    [ord::get_db]

set pitch    [to_dbu $::env(SPARE_PITCH)]
set reach    $::env(SPARE_REACH)
set contents $::env(SPARE_CELLS)
set tie_fanout 8

# ------------------------------------------------------------------------------
# Signed-off state
# ------------------------------------------------------------------------------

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
# Logic and grid
# ------------------------------------------------------------------------------

# Logic is every standard cell but fill and antenna diodes
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { return 0 }
  return [expr {![string match sg13g2_antenna* [$master getName]] && ![string match sg13g2_fill* [$master getName]]
                && ![string match sg13g2_decap* [$master getName]]}]
}

set logic {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} { lappend logic [list {*}[scan_centre $inst] $inst] }
}

# Candidate centres on a hexagonal grid, in rows SPARE_ROW_PITCH apart with
# every other row offset by half a pitch. A candidate with logic within the
# covering radius takes the logic cell nearest to it, so that the island
# stands on open rows. Logic left farther than the radius from every island
# then gets an island of its own, farthest first. The radius keeps a margin
# below the bound for the island's cells spreading around its centre.
set pitch_x [to_dbu $::env(SPARE_PITCH)]
set pitch_y [to_dbu $::env(SPARE_ROW_PITCH)]
set radius  [to_dbu [expr {$reach - $::env(SPARE_MARGIN)}]]
lassign [lmap value [core_box] { to_dbu $value }] core_x1 core_y1 core_x2 core_y2

proc nearest_logic {x y} {
  set best ""
  foreach item $::logic {
    lassign $item lx ly inst
    set distance [expr {hypot($lx - $x, $ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $lx $ly] }
  }
  return $best
}

set sites {}
set row 0
for {set y [expr {$core_y1 + $pitch_y / 2}]} {$y < $core_y2} {incr y $pitch_y} {
  set offset [expr {($row % 2) * $pitch_x / 2}]
  for {set x [expr {$core_x1 + $offset + $pitch_x / 4}]} {$x < $core_x2} {incr x $pitch_x} {
    lassign [nearest_logic $x $y] distance lx ly
    if {$distance ne "" && $distance <= $radius} { lappend sites [list $lx $ly] }
  }
  incr row
}
set gridded [llength $sites]

while {1} {
  set farthest {0 0 0}
  foreach item $logic {
    lassign $item x y inst
    set best ""
    foreach site $sites {
      lassign $site sx sy
      set distance [expr {hypot($x - $sx, $y - $sy)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best > [lindex $farthest 0]} { set farthest [list $best $x $y] }
  }
  if {[lindex $farthest 0] <= $radius} break
  lappend sites [lrange $farthest 1 2]
}

# Islands in serpentine order over bands one row pitch high
set islands {}
set flip 0
foreach band [lsort -integer -unique [lmap site $sites { expr {([lindex $site 1] - $core_y1) / $pitch_y} }]] {
  set line [lsort -integer -index 0 [lmap site $sites {
    if {([lindex $site 1] - $core_y1) / $pitch_y != $band} continue
    set site
  }]]
  if {$flip} { set line [lreverse $line] }
  set flip [expr {!$flip}]
  lappend islands {*}$line
}
set squares {}
set number 0
foreach site $islands {
  dict set squares [incr number] [list 0 {*}$site]
}
set islands [dict keys $squares]
utl::info FLW 1101 [format "%d logic cells, %d islands, %d on the %.0f x %.0f um grid and %d for logic beyond %.0f um" \
  [llength $logic] [llength $islands] $gridded [microns $pitch_x] [microns $pitch_y] \
  [expr {[llength $islands] - $gridded}] [microns $radius]]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

remove_fillers
# Timing is loaded for the clock taps, so the incremental route is told to
# weigh no nets as critical, as it does without timing. Timing-driven, it
# stopped on congestion (GRT-0232).
source $::env(FASTROUTE_TCL)
global_route -start_incremental -critical_nets_percentage 0

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 1102 "Cannot create $name of $master" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 1103 "Cannot create net $name" }
  return $net
}

set made {}
set island_cells {}
set island_flops {}
set number 0
foreach key $islands {
  incr number
  lassign [dict get $squares $key] distance x y
  set cells {}
  set flops {}
  set low_loads {}
  set high_loads {}
  foreach {master count} $contents {
    set kind [string range $master 7 end]
    for {set k 1} {$k <= $count} {incr k} {
      set inst [new_cell $master spare_${number}_${kind}_$k $x $y]
      lappend cells $inst
      if {[scan_is_flop $inst]} {
        lappend flops $inst
        lappend low_loads [$inst findITerm D]
        lappend high_loads [$inst findITerm RESET_B]
        continue
      }
      if {[string match sg13g2_antenna* $master]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend low_loads $iterm }
      }
    }
  }

  # Inputs tied, at most eight loads on a tie cell
  foreach {tie loads} [list sg13g2_tielo $low_loads sg13g2_tiehi $high_loads] {
    set kind [string range $tie 7 end]
    for {set k 0} {$k < [llength $loads]} {incr k $tie_fanout} {
      set name spare_${number}_${kind}_[expr {$k / $tie_fanout + 1}]
      set inst [new_cell $tie $name $x $y]
      lappend cells $inst
      set net [new_net ${name}_net]
      [inst_output $inst] connect $net
      foreach iterm [lrange $loads $k [expr {$k + $tie_fanout - 1}]] { $iterm connect $net }
    }
  }
  lappend made {*}$cells
  dict set island_cells $number $cells
  dict set island_flops $number $flops
}
utl::info FLW 1104 "[llength $made] spare cells in [llength $islands] islands"

# ------------------------------------------------------------------------------
# Legalization with every signed-off cell locked
# ------------------------------------------------------------------------------

# Only the given cells move
proc legalize {cells} {
  set movable {}
  foreach inst $cells { dict set movable [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize $made

# ------------------------------------------------------------------------------
# Clock and scan enable of the spare flops
# ------------------------------------------------------------------------------

# A net of the register tree that is reached from the clock port through
# buffers alone, so that no clock gate stops it: a leaf clocks only flops, a
# trunk net drives buffers too
proc tree_net_kind {net clock_port} {
  set loads [net_loads $net]
  if {![llength $loads]} { return "" }
  set kind leaf
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [scan_is_flop $inst]} continue
    if {[scan_is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL" &&
        [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
      set kind trunk
      continue
    }
    return ""
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq $clock_port ? $kind : ""}] }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Clock arrivals of the signed-off tree at the slow corner, and the delay of
# each tap cell driving one flop, measured on the start in a session of its
# own. A tap's arrival at the island's flops is the tree net's arrival plus
# the cell's delay.
set arrivals {}
set leaf_arrivals {}
set cell_delays {}
set tapped {}
set file [open $::env(SPARE_ARRIVALS)]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    mean { set mean [lindex $line 1] }
    net  { dict set arrivals [lindex $line 1] [lindex $line 2] }
    leaf { dict set leaf_arrivals [lindex $line 1] [lindex $line 2] }
    cell { dict set cell_delays [lindex $line 1] [lindex $line 2] }
  }
}
close $file
utl::info FLW 1117 [format "Mean clock arrival %.3f ns at the slow corner, %d clock nets timed" $mean [dict size $arrivals]]

set clock_port    $::env(SPARE_CLOCK_PORT)
set clock_masters $::env(SPARE_CLOCK_CELLS)
# A tree net's distance from an island is that of its nearest pin, because
# the net is routed again with the new tap. Nets are searched within 300 um,
# or 600 um where every net nearer has been taken, and 1 ps of arrival weighs
# as much as 4 um of clock wire. Taps up to 800 um away congested the global
# route (GRT-0232), and seven taps on one trunk net moved signed-off flops'
# clocks by up to 0.6 ns.
set searches [list [to_dbu 300.0] [to_dbu 600.0]]
set per_dbu [expr {0.001 / [to_dbu 4.0]}]
set leaves {}
set enables {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[string match spare_* [$net getName]]} continue
  set enable 0
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [scan_is_flop [$iterm getInst]]} { set enable 1 }
  }
  if {$enable} { lappend enables $net }
  if {[tree_net_kind $net $clock_port] ne ""} { lappend leaves $net }
}
utl::info FLW 1105 "[llength $leaves] clock tree nets, [llength $enables] scan enable nets"

set clock_cells {}
set island_error {}
dict for {number flops} $island_flops {
  if {![llength $flops]} continue
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [scan_centre $inst] fx fy
    incr sum_x $fx
    incr sum_y $fy
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]

  # One buffer drives the island's flops. Of the tree nets with room within
  # the search distance it takes the one whose arrival at the flops lies
  # nearest the mean, so that the spares keep the partition's mean clock
  # arrival and the chain's skew small.
  # The island's flops hang on a net of the register tree, straight on a
  # leaf or through one tap cell. Of the tree nets with room within the search
  # distance, each taken once, the stage takes the net and cell whose arrival
  # at the flops lies nearest the mean, so that the spares keep the
  # partition's mean clock arrival and the chain's skew small. A straight tap
  # arrives as the leaf's own flops do.
  set best ""
  foreach search $searches {
  if {$best ne ""} break
  foreach candidate $leaves {
    set name [$candidate getName]
    if {[dict exists $tapped $name] || ![dict exists $arrivals $name]} continue
    if {[llength [net_loads $candidate]] >= 8} continue
    set distance ""
    foreach iterm [$candidate getITerms] {
      lassign [[$iterm getInst] getLocation] nx ny
      set reach_pin [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance eq "" || $reach_pin < $distance} { set distance $reach_pin }
    }
    if {$distance > $search} continue
    foreach master [concat straight $clock_masters] {
      if {$master eq "straight" && ![dict exists $leaf_arrivals $name]} continue
      if {$master eq "straight"} {
        set error [expr {[dict get $leaf_arrivals $name] - $mean}]
      } else {
        set error [expr {[dict get $arrivals $name] + [dict get $cell_delays $master] - $mean}]
      }
      set score [expr {abs($error) + $distance * $per_dbu}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $candidate $master $error] }
    }
  }
  }
  if {$best eq ""} { utl::error FLW 1106 "No clock tree net with room within [microns $search] um of island $number" }
  lassign $best score leaf master error
  dict set island_error $number $error
  dict set tapped [$leaf getName] 1
  if {$master eq "straight"} {
    foreach inst $flops { [$inst findITerm CLK] connect $leaf }
  } else {
    set name spare_${number}_clock
    set buffer [new_cell $master $name $x $y]
    lappend clock_cells $buffer
    dict lappend island_cells $number $buffer
    set net [new_net ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $net
    foreach inst $flops { [$inst findITerm CLK] connect $net }
  }

  set enable [eco::nearest $enables $x $y [expr {9 - [llength $flops]}] ""]
  if {$enable eq ""} { utl::error FLW 1107 "No scan enable net with room for island $number" }
  foreach inst $flops { [$inst findITerm SCE] connect $enable }
  utl::info FLW 1108 [format "Island %d clock from %s by %s, %+.3f ns from the mean, scan enable from %s" $number \
    [$leaf getName] $master $error [$enable getName]]
}

legalize $clock_cells
lappend made {*}$clock_cells

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The spare flops join the chains at their ends, between the last flop and
# the scan-out port buffer, so that no signed-off flop's scan input changes.
# The islands are split in serpentine order among the chains, and each piece
# is run in the direction that adds the least wire.
# A spare flop clocked more than 0.1 ns after the flop before it in the
# chain takes its scan input through a delay cell, because such a link missed
# hold by 8.5 ps at the fast corner
set ports $::env(SPARE_CHAIN_PORTS)
set chain_buffers {}
set link_skew 0.1
set link_cell sg13g2_dlygate4sd3_1
set ordered [dict keys $island_flops]
set count [llength $ports]
set total [llength $ordered]
for {set c 0} {$c < $count} {incr c} {
  set port [lindex $ports $c]
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[net_driver $port_net] getInst]
  if {![scan_is_buffer $buffer]} {
    utl::error FLW 1109 "$port is driven by [$buffer getName], not by a port buffer"
  }
  set sink [$buffer findITerm A]
  set tail [$sink getNet]
  set last [[net_driver $tail] getInst]

  set piece [lrange $ordered [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
  set flops {}
  foreach number $piece { lappend flops {*}[dict get $island_flops $number] }
  lassign [scan_centre $last] lx ly
  lassign [scan_centre $buffer] bx by
  lassign [scan_centre [lindex $flops 0]] ax ay
  lassign [scan_centre [lindex $flops end]] zx zy
  set forward [expr {abs($ax - $lx) + abs($ay - $ly) + abs($bx - $zx) + abs($by - $zy)}]
  set backward [expr {abs($zx - $lx) + abs($zy - $ly) + abs($bx - $ax) + abs($by - $ay)}]
  if {$backward < $forward} { set flops [lreverse $flops] }

  # A buffer beside the last flop takes the chain off that flop's output
  # net, which may carry a critical path, as the lookup tag registers' do
  lassign [$last getLocation] fx fy
  set chain_buffer [new_cell sg13g2_buf_1 spare_chain_$c $fx $fy]
  lappend chain_buffers $chain_buffer
  [$chain_buffer findITerm A] connect $tail
  set source [new_net spare_chain_${c}_net]
  [$chain_buffer findITerm X] connect $source
  set previous 0.0
  foreach inst $flops {
    regexp {^spare_([0-9]+)_} [$inst getName] -> number
    set error [dict get $island_error $number]
    if {$error - $previous > $link_skew} {
      set link [new_cell $link_cell spare_${number}_link {*}[$inst getLocation]]
      lappend chain_buffers $link
      [$link findITerm A] connect $source
      set source [new_net spare_${number}_link_net]
      [$link findITerm X] connect $source
      utl::info FLW 1118 [format "Island %d clocked %.3f ns after the flop before it in the chain, which reaches it through %s" \
        $number [expr {$error - $previous}] $link_cell]
    }
    set previous $error
    [$inst findITerm SCD] connect $source
    set q [$inst findITerm Q]
    set source [new_net [$inst getName]_q]
    $q connect $source
  }
  $sink disconnect
  $sink connect $source
  utl::info FLW 1110 "[llength $flops] spare flops of [llength $piece] islands end the chain at $port after [$last getName]"
}

legalize $chain_buffers
lappend made {*}$chain_buffers

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

set centres {}
set spread 0.0
dict for {number cells} $island_cells {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [scan_centre $inst] cx cy
    incr sum_x $cx
    incr sum_y $cy
  }
  set cx [expr {$sum_x / [llength $cells]}]
  set cy [expr {$sum_y / [llength $cells]}]
  lappend centres [list $number $cx $cy]
  foreach inst $cells {
    lassign [scan_centre $inst] x y
    set spread [expr {max($spread, [microns [expr {round(hypot($x - $cx, $y - $cy))}]])}]
  }
}
set farthest {0 ""}
foreach item $logic {
  lassign $item x y inst
  set best ""
  foreach centre $centres {
    lassign $centre number cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  if {$best > [lindex $farthest 0]} { set farthest [list $best [$inst getName]] }
}
set largest [microns [expr {round([lindex $farthest 0])}]]

set area 0.0
foreach inst $made {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set logic_area 0.0
foreach item $logic {
  set master [[lindex $item 2] getMaster]
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
utl::info FLW 1111 [format "Spare area %.0f um2, %.2f%% of %.0f um2 of logic; island spread up to %.1f um" \
  $area [expr {100.0 * $area / $logic_area}] $logic_area $spread]
utl::info FLW 1112 [format "Largest distance from a logic cell to an island %.1f um (%s), bound %.1f um" \
  $largest [lindex $farthest 1] $reach]

set file [open $work/spare_islands.txt w]
foreach centre $centres {
  lassign $centre number cx cy
  puts $file [format "%d %.1f %.1f %s" $number [microns $cx] [microns $cy] \
    [join [lmap inst [dict get $island_cells $number] { $inst getName }] " "]]
}
close $file
set file [open $work/spare_report.txt w]
puts $file [format "islands %d\npitch_um %.1f\ncells %d\narea_um2 %.1f\nlogic_area_um2 %.1f\nlargest_um %.1f\nbound_um %.1f\nspread_um %.1f" \
  [llength $centres] [microns $pitch] [llength $made] $area $logic_area $largest $reach $spread]
close $file
if {$largest > $reach} {
  utl::error FLW 1113 [format "A logic cell lies %.1f um from the nearest island, over the bound of %.1f um" $largest $reach]
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

global_connect

set route {}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name]} {
    lappend route $name
  } elseif {[dict get $before_nets $name] ne [eco::net_pins $net]} {
    lappend route $name
    lappend changed $name
  }
}
set moved {}
dict for {name state} $before_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [eco::cell_state $inst] ne $state} { lappend moved $name }
}
if {[llength $moved]} { utl::error FLW 1114 "[llength $moved] signed-off cells moved or removed: [lrange $moved 0 4]" }
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 1115 "[llength $route] nets to route, [llength $changed] of them signed-off nets that gained pins"

set file [open $work/changed_nets.txt w]
puts $file [join $changed \n]
close $file

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router may move wires of nets next to the new ones, clock nets too.
# Routing the new nets alone with every other wire held as a special wire
# left 155 spacing faults and shorts on Metal2 at the spare cells' pins,
# because the router places its pin access vias without regard to held
# wires, so the edit is routed as an ECO on the whole database and the moved
# nets are counted by sign-off's frozen check.
global_route -end_incremental -critical_nets_percentage 0
eco::route $work/spare_route_drc.rpt
set violations 0
if {[file exists $work/spare_route_drc.rpt]} {
  set file [open $work/spare_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$violations} { utl::error FLW 1116 "$violations routing violations, see $work/spare_route_drc.rpt" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $result
