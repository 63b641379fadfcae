# ------------------------------------------------------------------------------
# clock_arrivals.tcl
# Clock arrivals of a routed block's register tree
# ------------------------------------------------------------------------------

# The slow corner's arrival at the output of every clock net's driver and the
# mean at the flops, from the database's own extraction, and the delay of
# each tap cell that the spare stage may use, driving one flop. The spare
# stage reads them from a file, because with timing loaded in its own session
# the incremental global route stopped on congestion (GRT-0232).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl
source $::env(DSK_FLOW)/tcl/extracted.tcl

set out_file $::env(ARRIVALS_RESULT)
set work [file dirname $out_file]
file mkdir $work

read_db $::env(ARRIVALS_SOURCE)
set block [ord::get_db_block]
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
read_extracted $::env(ARRIVALS_SOURCE) $work arrivals

# Arrivals are read once the timing graph is built
report_worst_slack -max

proc slow_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set out [open $out_file w]

set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst] || [scan_clock_root $inst] ne $::env(ARRIVALS_CLOCK_PORT)} continue
  set sum [expr {$sum + [slow_arrival [$inst getName]/CLK]}]
  incr count
}
puts $out [format "mean %.4f %d" [expr {$sum / $count}] $count]

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} continue
  puts $out [format "net %s %.4f" [list [$net getName]] [slow_arrival [[$driver getInst] getName]/X]]
  set sinks {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [scan_is_flop [$iterm getInst]]} {
      lappend sinks [slow_arrival [[$iterm getInst] getName]/CLK]
    }
  }
  if {[llength $sinks]} {
    puts $out [format "leaf %s %.4f" [list [$net getName]] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
  }
}

# Each tap cell on one leaf, driving one probe flop
set leaf ""
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [net_driver $net] ne ""} { set leaf $net; break }
}
if {$leaf eq ""} { utl::error FLW 1120 "No clock leaf to probe" }
set base [slow_arrival [[[net_driver $leaf] getInst] getName]/X]
set probe [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] arrival_probe_flop]
set probe_net [odb::dbNet_create $block arrival_probe_net]
[$probe findITerm CLK] connect $probe_net
foreach master $::env(ARRIVALS_CELLS) {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] arrival_probe_$master]
  [$cell findITerm A] connect $leaf
  [$cell findITerm X] connect $probe_net
  puts $out [format "cell %s %.4f" $master [expr {[slow_arrival arrival_probe_flop/CLK] - $base}]]
  odb::dbInst_destroy $cell
}
close $out
utl::info FLW 1121 "Clock arrivals of $count flops written to $out_file"
