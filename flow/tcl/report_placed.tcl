# ------------------------------------------------------------------------------
# report_placed.tcl
# Placed timing, setup slow and hold fast
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DSK_FLOW)/tcl/common.tcl

estimate_parasitics -placement

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
lassign [design_areas] cells cell_area macros macro_area
lassign [core_box] left bottom right top
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($right - $left) * ($top - $bottom))}]

set file $::env(REPORTS_DIR)/placed_timing.rpt
set report [open $file w]
puts $report "Placed timing of $::env(DESIGN_NAME), parasitics estimated from placement"
puts $report ""
foreach {label value} [list \
  "Setup WNS, slow (ns)"   [format %.3f $setup_wns] \
  "Setup TNS, slow (ns)"   [format %.3f $setup_tns] \
  "Hold WNS, fast (ns)"    [format %.3f $hold_wns] \
  "Hold TNS, fast (ns)"    [format %.3f $hold_tns] \
  "Standard cells"         $cells \
  "Standard-cell area um2" [format %.0f $cell_area] \
  "Macro area um2"         [format %.0f $macro_area] \
  "Utilization (%)"        [format %.1f $utilization]] {
  puts $report [format "%-26s %s" $label $value]
}

# Worst setup slack through each port group, the budgets' own check
puts $report ""
puts $report [format "%-26s %s" "Port group" "Setup WNS, slow (ns)"]
set groups {}
foreach port [get_ports *] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} stem
  dict lappend groups $stem $port
}
foreach stem [lsort [dict keys $groups]] {
  set direction [get_property [lindex [dict get $groups $stem] 0] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [dict get $groups $stem] -path_delay max -scenes slow -group_path_count 1]
  if {![llength $ends]} continue
  set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
  puts $report [format "%-26s %.3f" $stem [sta::time_sta_ui $worst]]
}
close $report

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 >> $file
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
check_setup -verbose -unconstrained_endpoints >> $file

set summary [open $::env(REPORTS_DIR)/placed_summary.csv w]
puts $summary "wns_ns,tns_ns,hold_ns,cells,area_um2,utilization_pct"
puts $summary [format "%.3f,%.3f,%.3f,%d,%.0f,%.1f" $setup_wns $setup_tns $hold_wns $cells $cell_area $utilization]
close $summary

puts [exec head -12 $file]
