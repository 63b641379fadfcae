# ------------------------------------------------------------------------------
# measure_budgets.tcl
# Measured boundary of the partition in its four top contexts
# ------------------------------------------------------------------------------
#
# Run in the flow's environment on a routed database with sign-off's SPEF of
# each corner. At the partition (MEASURE_LEVEL=plane) it prints the mean clock
# arrival at the registers at each corner. At the top (MEASURE_LEVEL=top) it
# prints, for each partition instance, the clock arrival at its clk pin and,
# for each interface, the earliest and latest arrival at its input pins and
# the latest time at which its output pins may change, all in ns from the
# clock's edge at the top's clk port, the latest at the slow corner and the
# earliest at the fast one. With MEASURE_PLANE_MEAN set to the partition's
# figures ("slow 1.577 fast 0.678"), it also prints each interface in the
# partition's terms, from which specification section 9.1 sets the budgets:
# for an input the latest and earliest arrival less the clock arrival at the
# instance's clk pin and the partition's mean, and for an output the output
# delay that the top needs, the period plus that same reference less the
# latest time the pin may change, less the partition's 0.22 ns uncertainty.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Mean clock arrival at the flops' clock pins, the latest at the slow corner
# and the earliest at the fast one
proc mean_clock_arrival {clock corner} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  if {!$count} { error "measure_budgets: no flop is clocked by $clock" }
  return [expr {$sum / $count}]
}

read_db $::env(MEASURE_ODB)
foreach corner $::env(CORNERS) {
  if {![dict exists $::env(MEASURE_SPEF) $corner]} { error "measure_budgets: no SPEF named for $corner" }
  set spef [dict get $::env(MEASURE_SPEF) $corner]
  if {![file exists $spef]} { error "measure_budgets: missing $spef" }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

if {$::env(MEASURE_LEVEL) eq "plane"} {
  foreach corner $::env(CORNERS) {
    puts "measure: plane mean register clock arrival $corner [format %.3f [mean_clock_arrival clk $corner]] ns"
  }
} else {
  set groups {
    rx_lane  {rx_lane*}
    lookup   {lkp_tag* lkp_vld flush rd_req}
    rst_n    {rst_n}
    test     {test_mode scan_en scan_in*}
    rd_data  {rd_data* rd_vld rd_err}
    result   {lkp_hit head_tag* head_vld lead}
    alarm    {alarm drop}
    scan_out {scan_out*}
  }

  # The arrival at a partition pin and the slack of the worst path through
  # any pin of a group, read off the path report
  proc through {plane pins side} {
    utl::redirectStringBegin
    report_checks -through $pins -path_delay $side -format full -digits 3 -group_path_count 1
    set text [utl::redirectStringEnd]
    set arrival ""
    set slack ""
    foreach line [split $text "\n"] {
      if {[string match "* $plane/clk *" $line]} continue
      if {$arrival eq "" && [regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) \[v^\] $plane/" $line -> delay time]} {
        set arrival $time
      }
      regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    }
    if {$arrival eq "" || $slack eq ""} { error "measure_budgets: no path through $plane [lindex $pins 0] ($side)" }
    return [list $arrival $slack]
  }

  foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
    set clk_pin [get_pins $plane/clk]
    puts [format "measure: %s clk pin arrival slow %.3f fast %.3f ns" $plane \
      [get_property $clk_pin arrival_max_rise] [get_property $clk_pin arrival_min_rise]]
    dict for {name patterns} $groups {
      set pins {}
      foreach pattern $patterns { lappend pins {*}[get_pins -quiet $plane/$pattern] }
      if {![llength $pins]} { error "measure_budgets: no pins of $plane match $patterns" }
      lassign [through $plane $pins max] latest late_slack
      lassign [through $plane $pins min] earliest early_slack
      set direction [get_property [lindex $pins 0] direction]
      puts [format "measure: %s %-8s %-3s latest %.3f (slack %.3f) earliest %.3f (slack %.3f) ns, %d pins" \
        $plane $name $direction $latest $late_slack $earliest $early_slack [llength $pins]]
      if {[info exists ::env(MEASURE_PLANE_MEAN)] && $::env(MEASURE_PLANE_MEAN) ne ""} {
        set late_ref  [expr {[get_property $clk_pin arrival_max_rise] + [dict get $::env(MEASURE_PLANE_MEAN) slow]}]
        set early_ref [expr {[get_property $clk_pin arrival_min_rise] + [dict get $::env(MEASURE_PLANE_MEAN) fast]}]
        if {$direction eq "input"} {
          puts [format "budget: %s %-8s in  latest needed %.3f earliest seen %.3f ns" \
            $plane $name [expr {$latest - $late_ref}] [expr {$earliest - $early_ref}]]
        } else {
          set period [get_property [get_clocks clk] period]
          puts [format "budget: %s %-8s out needed %.3f ns" \
            $plane $name [expr {$period + $late_ref - ($latest + $late_slack) - 0.22}]]
        }
      }
    }
  }
}
