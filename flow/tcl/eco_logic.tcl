# ------------------------------------------------------------------------------
# eco_logic.tcl
# Netlist compare and logic import for a functional ECO
# ------------------------------------------------------------------------------

# Nets of two blocks are compared by simulation. Every register output, input
# port and macro or clock gate output draws its own random word, seeded by its
# name, so that equal names give equal words in both blocks. A net's word then
# stands for its function of those sources.

namespace eval eco {
  variable bits   2048
  variable mask   [expr {(1 << 2048) - 1}]
  variable prefix eco_
  variable count  0
  variable made   {}
  variable late   {}
  variable home   {}
}

proc eco::random_word {name} {
  variable bits
  set state 14695981039346656037
  foreach code [scan $name [string repeat %c [string length $name]]] {
    set state [expr {(($state ^ $code) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
  }
  set word 0
  for {set k 0} {$k < $bits / 64} {incr k} {
    set state [expr {$state ^ (($state << 13) & 0xFFFFFFFFFFFFFFFF)}]
    set state [expr {$state ^ ($state >> 7)}]
    set state [expr {$state ^ (($state << 17) & 0xFFFFFFFFFFFFFFFF)}]
    set word [expr {($word << 64) | $state}]
  }
  return $word
}

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

# Kind of an output pin (logic, state, state_inverted or source), its inputs
# and the procedure that evaluates it, from the Liberty function
proc eco::function_of {master pin} {
  variable functions
  set key $master/$pin
  if {[info exists functions($key)]} { return $functions($key) }

  set text ""
  set port [lindex [get_lib_pins -quiet "*/$master/$pin"] 0]
  if {$port ne ""} { set text [string trim [$port function]] }

  if {$text eq "IQ"} {
    set functions($key) {state {} {}}
  } elseif {$text eq "IQN"} {
    set functions($key) {state_inverted {} {}}
  } elseif {$text eq "" || [regexp {[^A-Za-z0-9_!*+^() ]} $text]} {
    set functions($key) {source {} {}}
  } else {
    set body ""
    set inputs {}
    set previous ""
    # Juxtaposed operands are ANDed, as Liberty allows
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $text] {
      set operand [regexp {^[A-Za-z_0-9(!]} $token]
      if {$operand && [regexp {^[A-Za-z_0-9)]} $previous]} { append body " & " }
      switch -regexp -- $token {
        {^0$}    { append body 0 }
        {^1$}    { append body -1 }
        {^!$}    { append body ~ }
        {^\*$}   { append body " & " }
        {^\+$}   { append body " | " }
        {^\^$}   { append body " ^ " }
        {^[()]$} { append body $token }
        default  { append body "\$$token"; lappend inputs $token }
      }
      set previous $token
    }
    set inputs [lsort -unique $inputs]
    set name ::eco::function_[regsub -all {[^A-Za-z0-9_]} $key _]
    proc $name $inputs "expr {($body) & \$::eco::mask}"
    set functions($key) [list logic $inputs $name]
  }
  return $functions($key)
}

proc eco::is_register {inst} {
  variable registers
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists registers($name)]} {
    set registers($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" &&
          [lindex [function_of $name [$mterm getName]] 0] in {state state_inverted}} {
        set registers($name) 1
      }
    }
  }
  return $registers($name)
}

proc eco::is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [function_of [[$inst getMaster] getName] [[$iterm getMTerm] getName]] kind inputs
      return [expr {$kind eq "logic" && ![llength $inputs]}]
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The word of a net in one block, which side names. A net is given a word
# before its driver is evaluated, so that a loop ends.
proc eco::value {side net} {
  variable values
  set key $side,[$net getId]
  if {[info exists values($key)]} { return $values($key) }
  set values($key) [random_word loop/$side/[$net getName]]

  set value ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set value [random_word port/[$bterm getName]] }
  }
  if {$value eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set value [random_word undriven/$side/[$net getName]]
    } else {
      set value [driver_value $side $driver]
    }
  }
  set values($key) $value
}

proc eco::driver_value {side iterm} {
  variable mask
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  lassign [function_of [[$inst getMaster] getName] $pin] kind inputs procedure
  switch $kind {
    logic {
      set words {}
      foreach input $inputs {
        set net [[$inst findITerm $input] getNet]
        lappend words [expr {$net eq "NULL" ? [random_word open/[$inst getName]/$input] : [value $side $net]}]
      }
      return [$procedure {*}$words]
    }
    state          { return [random_word state/[$inst getName]] }
    state_inverted { return [expr {~[random_word state/[$inst getName]] & $mask}] }
    default        { return [random_word output/[$inst getName]/$pin] }
  }
}

proc eco::forget {side} {
  variable values
  array unset values $side,*
}

# Nets of the block by word
proc eco::index_nets {block} {
  variable index
  array unset index
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend index([value old $net]) $net
    incr count
  }
  utl::info FLW 1000 "Simulated $count nets of the routed block, [array size index] functions"
}

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

proc eco::data_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SCD SCE}} { lappend pins $pin }
  }
  return $pins
}

proc eco::pin_word {side inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return "open" }
  return [value $side $net]
}

# Registers of the new block that the old one lacks, and registers of both
# whose inputs differ, as {name pins} pairs. A removed register or a changed
# output port stops the ECO.
proc eco::compare {old new skip_ports} {
  variable mask
  set added {}
  set changed {}
  set names {}
  foreach inst [$new getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[$old findInst [$inst getName]] eq "NULL"} { utl::error FLW 1001 "Macro [$inst getName] is new" }
      continue
    }
    if {![is_register $inst]} continue
    set name [$inst getName]
    dict set names $name 1
    set twin [$old findInst $name]
    if {$twin eq "NULL"} {
      lappend added $name
      continue
    }
    set pins {}
    foreach pin [data_pins $inst] {
      if {[pin_word new $inst $pin] ne [pin_word old $twin $pin]} { lappend pins $pin }
    }
    if {[llength $pins]} { lappend changed [list $name $pins] }
  }

  set removed {}
  foreach inst [$old getInsts] {
    if {[is_register $inst] && ![dict exists $names [$inst getName]]} { lappend removed [$inst getName] }
  }
  if {[llength $removed]} {
    utl::error FLW 1002 "[llength $removed] registers of the routed block are not in the new netlist: [lrange $removed 0 4]"
  }

  foreach bterm [$new getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set skip 0
    foreach pattern $skip_ports { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue
    set twin [$old findBTerm $name]
    if {$twin eq "NULL"} { utl::error FLW 1003 "Port $name is new" }
    if {[value new [$bterm getNet]] ne [value old [$twin getNet]]} {
      utl::error FLW 1004 "Port $name changes other than through a register"
    }
  }
  utl::info FLW 1005 "[llength $added] registers added, [llength $changed] changed"
  return [list $added $changed]
}

# ------------------------------------------------------------------------------
# Import
# ------------------------------------------------------------------------------

# What stands in the old block for a net of the new one: the copy of a new
# register's output, a constant, a set of equal nets, or nothing yet
proc eco::find_net {net} {
  variable index
  variable mask
  variable register_nets
  set driver [net_driver $net]
  if {$driver ne ""} {
    set key [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[info exists register_nets($key)]} { return $register_nets($key) }
  }
  set word [value new $net]
  if {$driver ne "" && [is_tie [$driver getInst]]} {
    return [list const [expr {$word == 0 ? 0 : 1}]]
  }
  if {$word != 0 && $word != $mask && [info exists index($word)]} {
    return [list choice $word]
  }
  set inverse [expr {~$word & $mask}]
  if {$word != 0 && $word != $mask && [info exists index($inverse)]} {
    return [list inverse $inverse]
  }
  return ""
}

proc eco::new_name {} {
  variable prefix
  variable count
  incr count
  return $prefix$count
}

proc eco::new_inst {master name} {
  variable made
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 1006 "Cannot create $name of $master" }
  lappend made $inst
  return $inst
}

# The old block's net, or a choice or constant left for later, for a net of
# the new block. Gates with no counterpart are copied.
proc eco::need {net} {
  variable needed
  set key [$net getId]
  if {[info exists needed($key)]} { return $needed($key) }
  set target [find_net $net]
  if {[lindex $target 0] eq "inverse"} {
    set target [invert [list choice [lindex $target 1]]]
  } elseif {$target eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} { utl::error FLW 1007 "Net [$net getName] of the new netlist has no driver" }
    set input [buffer_input $driver]
    if {$input ne ""} {
      set target [need $input]
    } else {
      set target [copy_gate $driver]
    }
  }
  set needed($key) $target
}

# Synthesis buffers are not copied, since the repair buffers where needed
proc eco::buffer_input {output} {
  set inst [$output getInst]
  lassign [function_of [[$inst getMaster] getName] [[$output getMTerm] getName]] kind inputs
  if {$kind ne "logic" || [llength $inputs] != 1} { return "" }
  set input [[$inst findITerm [lindex $inputs 0]] getNet]
  if {$input eq "NULL" || [value new $input] ne [value new [$output getNet]]} { return "" }
  return $input
}

# A net whose complement the old block has is taken through a new inverter
proc eco::invert {target} {
  variable home
  set name [new_name]
  set inst [new_inst sg13g2_inv_1 $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm Y] connect $net
  dict set home $name area
  attach $inst A $target
  return $net
}

proc eco::copy_gate {output} {
  variable home
  set gate [$output getInst]
  set name [new_name]
  set inst [new_inst [[$gate getMaster] getName] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm [[$output getMTerm] getName]] connect $net
  dict set home $name area
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    attach $inst [[$iterm getMTerm] getName] [need [$iterm getNet]]
  }
  return $net
}

# Gates that need would copy for a net
proc eco::cost {net seen_name} {
  upvar $seen_name seen
  variable needed
  set key [$net getId]
  if {[info exists needed($key)] || [info exists seen($key)]} { return 0 }
  set seen($key) 1
  set target [find_net $net]
  if {[lindex $target 0] eq "inverse"} { return 1 }
  if {$target ne ""} { return 0 }
  set driver [net_driver $net]
  if {$driver eq ""} { return 0 }
  set input [buffer_input $driver]
  if {$input ne ""} { return [cost $input seen] }
  set total 1
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr total [cost [$iterm getNet] seen]
    }
  }
  return $total
}

# A pin is joined to a net at once. Choices and constants wait for the
# cell's place, except that a data pin with one choice takes it now.
proc eco::attach {inst pin target} {
  variable late
  variable index
  set iterm [$inst findITerm $pin]
  if {[llength $target] == 1} {
    $iterm connect $target
  } elseif {[lindex $target 0] eq "choice" && [llength $index([lindex $target 1])] == 1} {
    $iterm connect [lindex $index([lindex $target 1]) 0]
  } else {
    lappend late [list $inst $pin $target]
  }
}

# Copies of the new registers, with their outputs on nets of the same names
proc eco::add_registers {new names} {
  variable register_nets
  variable home
  set block [ord::get_db_block]
  foreach name $names {
    set twin [$new findInst $name]
    set inst [new_inst [[$twin getMaster] getName] $name]
    dict set home $name area
    foreach iterm [$twin getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set net_name [$net getName]
      if {[$block findNet $net_name] ne "NULL"} { set net_name [new_name]_net }
      set copy [odb::dbNet_create $block $net_name]
      [$inst findITerm [[$iterm getMTerm] getName]] connect $copy
      set register_nets($name/[[$iterm getMTerm] getName]) $copy
    }
  }
  foreach name $names {
    set twin [$new findInst $name]
    set inst [$block findInst $name]
    foreach iterm [$twin getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$pin eq "SCD"} {
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
        continue
      }
      attach $inst $pin [need [$iterm getNet]]
    }
  }
}

# Nets in the fan-in of a net of the new block, up to registers and ports
proc eco::cone {net} {
  set nets [list $net]
  set seen([$net getId]) 1
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set driver [net_driver [lindex $nets $k]]
    if {$driver eq "" || [is_register [$driver getInst]]} continue
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [info exists seen([$input getId])]} continue
      set seen([$input getId]) 1
      lappend nets $input
    }
  }
  return $nets
}

# A changed register keeps its old input cone. Where the new input is the
# old one ORed or ANDed with another net of the new netlist, one gate joins
# them; otherwise the new cone is copied.
proc eco::patch_register {new name pin gates} {
  variable home
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set old_net [[$inst findITerm $pin] getNet]
  set new_net [[[$new findInst $name] findITerm $pin] getNet]
  set old_word [value old $old_net]
  set new_word [value new $new_net]

  set best ""
  foreach net [cone $new_net] {
    set word [value new $net]
    foreach {operation master} [list or [dict get $gates or] and [dict get $gates and]] {
      set result [expr {$operation eq "or" ? ($old_word | $word) : ($old_word & $word)}]
      if {$result ne $new_word} continue
      array unset seen
      set gates_needed [cost $net seen]
      if {$best eq "" || $gates_needed < [lindex $best 0]} {
        set best [list $gates_needed $net $master $operation]
      }
    }
  }
  array unset seen
  set whole [cost $new_net seen]

  set location [$inst getLocation]
  if {$best ne "" && [lindex $best 0] + 1 <= $whole} {
    lassign $best gates_needed net master operation
    set gate_name [new_name]
    set gate [new_inst $master $gate_name]
    set output [odb::dbNet_create $block ${gate_name}_net]
    dict set home $gate_name $location
    set first 1
    foreach mterm [[$gate getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$gate findITerm [$mterm getName]] connect $output
      } elseif {[$mterm getSigType] eq "SIGNAL"} {
        if {$first} {
          [$gate findITerm [$mterm getName]] connect $old_net
          set first 0
        } else {
          set start [llength $::eco::made]
          attach $gate [$mterm getName] [need $net]
          foreach added [lrange $::eco::made $start end] { dict set home [$added getName] $location }
        }
      }
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $output
    utl::info FLW 1008 "$name/$pin: old input $operation [$net getName] through $gate_name, $gates_needed gates more"
  } else {
    [$inst findITerm $pin] disconnect
    attach $inst $pin [need $new_net]
    utl::warn FLW 1009 "$name/$pin: new input cone copied ($whole gates), the old one is left unread"
  }
}

# ------------------------------------------------------------------------------
# Choices
# ------------------------------------------------------------------------------

proc eco::load_count {net} {
  return [llength [net_loads $net]]
}

proc eco::net_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} { return [[$driver getInst] getLocation] }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return {0 0}
}

# A register's clock pin takes only nets that already clock registers
proc eco::is_leaf {net} {
  if {[net_driver $net] eq ""} { return 0 }
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} { return 1 }
  }
  return 0
}

# The nearest of equal nets to a point. A net at the load limit counts as
# farther by the given penalty, or is passed over if the penalty is empty.
proc eco::nearest {nets x y limit penalty} {
  set best ""
  foreach net $nets {
    lassign [net_place $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {[load_count $net] >= $limit} {
      if {$penalty eq ""} continue
      set distance [expr {$distance + $penalty}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [lindex $best 1]
}

# Data pins with several choices take the one nearest the given point
proc eco::settle_data {x y limit penalty} {
  variable late
  variable index
  set left {}
  foreach item $late {
    lassign $item inst pin target
    if {[lindex $target 0] ne "choice" || $pin in {CLK RESET_B SET_B SCE}} {
      lappend left $item
      continue
    }
    [$inst findITerm $pin] connect [nearest $index([lindex $target 1]) $x $y $limit $penalty]
  }
  set late $left
}

# Constants from new tie cells, each for up to the given number of loads in
# order of place
proc eco::settle_constants {masters limit} {
  variable late
  variable home
  set left {}
  set groups {0 {} 1 {}}
  foreach item $late {
    lassign $item inst pin target
    if {[lindex $target 0] ne "const"} {
      lappend left $item
      continue
    }
    dict lappend groups [lindex $target 1] [list {*}[$inst getLocation] $inst $pin]
  }
  set late $left
  foreach value {0 1} {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $value]]]
    for {set k 0} {$k < [llength $loads]} {incr k $limit} {
      set name [new_name]
      set tie [new_inst [dict get $masters $value] $name]
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      [inst_output $tie] connect $net
      set group [lrange $loads $k [expr {$k + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y inst pin
        [$inst findITerm $pin] connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      dict set home $name area
    }
  }
}

# Clock, reset and scan enable pins take the nearest equal net. A clock pin
# takes a leaf of the tree and never goes over the limit.
proc eco::settle_controls {limit penalty} {
  variable late
  variable index
  foreach item $late {
    lassign $item inst pin target
    lassign [$inst getLocation] x y
    set nets $index([lindex $target 1])
    if {$pin eq "CLK"} {
      set leaves {}
      foreach net $nets {
        if {[is_leaf $net]} { lappend leaves $net }
      }
      set net [nearest $leaves $x $y $limit ""]
      if {$net eq ""} { utl::error FLW 1010 "No clock leaf with fewer than $limit loads for [$inst getName]" }
    } else {
      set net [nearest $nets $x $y $limit $penalty]
    }
    [$inst findITerm $pin] connect $net
  }
  set late {}
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it is joined to, kept inside
# the box unless it belongs beside a changed register
proc eco::spread {box passes} {
  variable made
  variable home
  lassign [lmap value $box { to_dbu $value }] x1 y1 x2 y2
  foreach inst $made {
    set where [dict get $home [$inst getName]]
    if {$where eq "area"} {
      $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    } else {
      $inst setLocation {*}$where
    }
    $inst setPlacementStatus PLACED
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $made {
      set where [dict get $home [$inst getName]]
      if {$where ne "area"} continue
      set sum_x 0
      set sum_y 0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
      if {!$pins} continue
      set x [expr {min(max($sum_x / $pins, $x1), $x2 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($sum_y / $pins, $y1), $y2 - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
    }
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The new scan flops form one piece, in serpentine order, put into the
# existing link (a scan input of a flop or of a scan-out port buffer) where
# it adds the least wire
proc eco::stitch {flops band} {
  set block [ord::get_db_block]
  set ordered [scan_serpentine $flops $band up]
  set first [lindex $ordered 0]
  set last  [lindex $ordered end]
  lassign [scan_centre $first] fx fy
  lassign [scan_centre $last] lx ly

  set new [dict create]
  foreach inst $flops { dict set new [$inst getName] 1 }
  set best ""
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    if {[scan_is_flop $inst]} {
      set sink [$inst findITerm SCD]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      set sink [$inst findITerm A]
    } else {
      continue
    }
    set net [$sink getNet]
    if {$net eq "NULL"} continue
    lassign [net_place $net] ax ay
    lassign [scan_centre $inst] bx by
    set added [expr {abs($fx - $ax) + abs($fy - $ay) + abs($bx - $lx) + abs($by - $ly) - abs($bx - $ax) - abs($by - $ay)}]
    if {$best eq "" || $added < [lindex $best 0]} { set best [list $added $sink] }
  }
  lassign $best added sink
  set source [$sink getNet]
  foreach inst $ordered {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $source
    set source [[$inst findITerm Q] getNet]
  }
  $sink disconnect
  $sink connect $source
  utl::info FLW 1011 [format "%d new scan flops before %s/%s, chain wire estimate %+.1f um" [llength $ordered] \
    [[$sink getInst] getName] [[$sink getMTerm] getName] [microns $added]]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every register's inputs and every output port of the edited block against
# the new netlist
proc eco::check {new skip_ports} {
  forget old
  set block [ord::get_db_block]
  set differ {}
  set registers 0
  foreach inst [$new getInsts] {
    if {![is_register $inst]} continue
    incr registers
    set twin [$block findInst [$inst getName]]
    foreach pin [data_pins $inst] {
      if {[pin_word new $inst $pin] ne [pin_word old $twin $pin]} { lappend differ [$inst getName]/$pin }
    }
  }
  foreach bterm [$new getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set skip 0
    foreach pattern $skip_ports { if {[string match $pattern [$bterm getName]]} { set skip 1 } }
    if {$skip} continue
    if {[value new [$bterm getNet]] ne [value old [[$block findBTerm [$bterm getName]] getNet]]} {
      lappend differ [$bterm getName]
    }
  }
  if {[llength $differ]} {
    utl::error FLW 1012 "[llength $differ] register inputs or ports differ from the new netlist: [lrange $differ 0 4]"
  }
  utl::info FLW 1013 "Inputs of $registers registers and the output ports equal the new netlist's"
}

# ------------------------------------------------------------------------------
# Layout state and routing
# ------------------------------------------------------------------------------

proc eco::cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco::net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

proc eco::clear_wires {nets} {
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Nets without wires are routed with the flow's settings, and each round of
# antenna repair is routed again
proc eco::route {report} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $report -verbose 1
  detailed_route {*}$route_args

  set rounds 0
  set antenna_rounds [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
  while {[check_antennas] && $rounds < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
