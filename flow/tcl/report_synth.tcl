# ------------------------------------------------------------------------------
# report_synth.tcl
# Cell count, area and outline at the target utilization
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(DSK_FLOW)/tcl/common.tcl

lassign [design_areas] cells cell_area macros macro_area
set report [open $::env(REPORTS_DIR)/synth_area.txt w]
foreach {label value} [list \
  "Standard cells"         $cells \
  "Standard-cell area um2" [format %.0f $cell_area] \
  "Macros"                 $macros \
  "Macro area um2"         [format %.0f $macro_area]] {
  puts $report [format "%-28s %s" $label $value]
}

# Core height at the target utilization for the fixed core width
if {[info exists ::env(TARGET_UTILIZATION)]} {
  lassign $::env(CORE_AREA) left bottom right top
  set width  [expr {$right - $left}]
  set height [expr {($cell_area + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0) / $width}]
  puts $report [format "%-28s %.2f x %.2f" "Core at $::env(TARGET_UTILIZATION)% um" $width $height]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_area.txt]
