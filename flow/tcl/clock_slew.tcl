# ------------------------------------------------------------------------------
# clock_slew.tcl
# Midway clock buffers for register clock pins that are slow at typical
# ------------------------------------------------------------------------------

# Sign-off holds each register clock pin to 150 ps of slew at the typical
# corner, and the repair before this stage judges the slow and fast corners
# only. Where the tree hangs a register on a long trunk net, as it hung a
# reset release flop 1.3 mm from its driver, a buffer halfway along takes
# that register and splits the wire. The session loads the typical corner
# only and reads the routed database's own extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/eco_logic.tcl

set source $::env(CLOCK_SOURCE)
set result $::env(CLOCK_RESULT)
set work   [file dirname $result]
# 10 ps under the limit, for the difference between the flow's extraction and
# sign-off's
set target [expr {[info exists ::env(CLOCK_SLEW_TARGET)] ? $::env(CLOCK_SLEW_TARGET) : 0.140}]
set buffer [expr {[info exists ::env(CLOCK_SLEW_BUFFER)] ? $::env(CLOCK_SLEW_BUFFER) : "sg13g2_buf_8"}]

set rules  [expr {[info exists ::env(REPAIR_RCX_RULES)] ? $::env(REPAIR_RCX_RULES) : "$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"}]
file mkdir $work

# As in the repairs: the extractor runs in a session of its own on the
# database, at nominal capacitance as sign-off reads the typical corner, and
# flat names that hold a slash get another divider
set spef $work/clock_slew.spef
set script [open $work/clock_slew.extract.tcl w]
puts $script "read_db {$source}"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file {$rules}"
puts $script "write_spef {$spef}"
close $script
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $work/clock_slew.extract.tcl >& $work/clock_slew.extract.log

read_db $source
set file [open $spef]
set text [read $file]
close $file
if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} [string range $text 0 [string first *D_NET $text]]]} {
  regsub -line {^\*DIVIDER /} $text {*DIVIDER |} text
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Slow clock pins, by net
# ------------------------------------------------------------------------------

set slow {}
set worst 0.0
# The partitions' clock pins are left alone: sign-off judges the registers
# behind them in the partition, and a buffer there would shift every port
# path of the partition against the top's registers
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend slow $net [get_full_name $pin]
  utl::info FLW 1101 [format "%s slew %.1f ps on %s" [get_full_name $pin] [expr {$slew * 1e3}] $net]
}
utl::info FLW 1100 [format "%d register clock pins over %.0f ps at typical, worst %.1f ps" \
  [llength [concat {*}[dict values $slow]]] [expr {$target * 1e3}] [expr {$worst * 1e3}]]

if {![dict size $slow]} {
  write_db $result
  exit
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set before_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} { dict set before_insts [$inst getName] [eco::cell_state $inst] }
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before_nets [$net getName] [eco::net_pins $net] }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Each buffer stands halfway between the net's driver and the mean place of
# the slow pins that it takes over
set count 0
dict for {net_name pins} $slow {
  set net [$block findNet $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { utl::error FLW 1102 "$net_name has no driver" }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach name $pins {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [microns [expr {round(($driver_x + $sum_x / [llength $pins]) / 2)}]]
  set y [microns [expr {round(($driver_y + $sum_y / [llength $pins]) / 2)}]]
  incr count
  insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew_$count -net_name clock_slew_net_$count
  utl::info FLW 1103 [format "buffer %d (%s) at (%.1f %.1f) takes %d pins of %s" $count $buffer $x $y \
    [llength $pins] $net_name]
}

# ------------------------------------------------------------------------------
# Legalization with every other cell locked, and routing
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [eco::cell_state $inst]} { incr moved }
}
if {$moved} { utl::error FLW 1104 "$moved cells moved or changed besides the new buffers" }
# The buffer takes a number after the name given
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] || [[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  utl::info FLW 1105 [format "%s legalized at (%.1f %.1f)" [$inst getName] [microns $x] [microns $y]]
}

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco::net_pins $net]} {
    dict set touched $name $net
  }
}
set cleared [eco::clear_wires $touched]
utl::info FLW 1106 "[dict size $touched] nets touched, wires of $cleared removed"

global_route -end_incremental
eco::route $work/clock_slew_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $result
