# ------------------------------------------------------------------------------
# report_stage.tcl
# Plane partition clock and timing after the tree
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC).sdc
source /opt/signoff/sdc.tcl
source $::env(DSK_FLOW)/tcl/common.tcl
set_propagated_clock [all_clocks]

# The route guides are not kept in the database. Where the flow's global
# route stopped on congestion there are none, and the tree's database is
# routed again here with the congestion allowed.
if {$::env(REPORT_PARASITICS) eq "global_routing"} {
  if {[file exists $::env(RESULTS_DIR)/route.guide]} {
    read_guides $::env(RESULTS_DIR)/route.guide
  } else {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -allow_congestion -congestion_iterations 30 \
      -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
  }
}
estimate_parasitics -$::env(REPORT_PARASITICS)

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set block [ord::get_db_block]
set file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_stage.rpt
set report [open $file w]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

puts $report "Timing of $::env(DESIGN_NAME) at $::env(REPORT_STAGE), parasitics from $::env(REPORT_PARASITICS)"
puts $report ""
foreach {label value} [list \
  "Setup WNS, slow (ns)" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  "Setup TNS, slow (ns)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  "Hold WNS, fast (ns)"  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  "Hold TNS, fast (ns)"  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
  "Hold WNS, slow (ns)"  [sta::time_sta_ui [sta::worst_slack_scene $slow min]]] {
  puts $report [format "%-26s %.3f" $label $value]
}
lassign [design_areas] cells cell_area
puts $report [format "%-26s %d" "Standard cells" $cells]
puts $report [format "%-26s %.0f" "Standard-cell area um2" $cell_area]

# ------------------------------------------------------------------------------
# Clock arrival by branch
# ------------------------------------------------------------------------------

# Each sink is traced up through the tree's buffers to the cell that starts
# its branch: the clock port, or a clock gate.
proc branch_of {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return port }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return [$master getName]
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return none
}

set arrivals [::clock_arrival::latencies]
set groups {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    set cell [get_full_name [$pin instance]]
    if {[string match *u_macro* $cell]} {
      set group "SRAM clock pins"
    } else {
      set head [branch_of $pin]
      set group [expr {[string match *lgcp* $head] ? "Gated registers" : ($head eq "port" ? "Free registers" : "Behind $head")}]
    }
    dict for {corner seconds} $corners {
      dict lappend groups [list $group $corner] [expr {$seconds * 1e9}]
    }
  }
}
puts $report ""
puts $report [format "%-20s %-6s %6s %8s %8s %8s" Sinks Corner Count "Min ns" "Mean ns" "Max ns"]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  puts $report [format "%-20s %-6s %6d %8.3f %8.3f %8.3f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Repair cells and where the hold cells stand
# ------------------------------------------------------------------------------

# The pin channel lies between the two data SRAMs
set channel_bottom 872.77
set channel_top    932.77
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold|clkbuf|clkload|rebuffer|split|place|input|output)} $name -> kind]} continue
  dict incr counts $kind
  if {$kind eq "hold"} {
    lassign [$inst getLocation] x y
    set y [expr {$y / 1000.0}]
    dict incr counts [expr {$y > $channel_bottom && $y < $channel_top ? "hold in pin channel" : "hold elsewhere"}]
  }
}
puts $report ""
dict for {kind count} $counts { puts $report [format "%-26s %d" $kind $count] }
close $report

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report_checks -from [get_cells u_table.lookup_tag*] -to [get_cells u_table.match_first*] \
  -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 3 >> $file
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 >> $file
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

puts [exec head -30 $file]
