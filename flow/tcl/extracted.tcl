# ------------------------------------------------------------------------------
# extracted.tcl
# Parasitics of a routed database as sign-off extracts them
# ------------------------------------------------------------------------------

# The extractor runs in a session of its own on the written file, each corner
# reads a copy scaled as sign-off scales it, and flat names that hold a slash
# get another divider
proc read_extracted {database work stem} {
  set rules [expr {[info exists ::env(REPAIR_RCX_RULES)] ? $::env(REPAIR_RCX_RULES) : "$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"}]
  set scales {slow 1.12 fast 0.88}
  set spef $work/$stem.spef
  set script [open $work/$stem.extract.tcl w]
  puts $script "read_db {$database}"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file {$rules}"
  puts $script "write_spef {$spef}"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $work/$stem.extract.tcl >& $work/$stem.extract.log

  set file [open $spef]
  set text [read $file]
  close $file
  set divider /
  if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} [string range $text 0 [string first *D_NET $text]]]} {
    set divider |
    regsub -line {^\*DIVIDER /} $text {*DIVIDER |} text
  }
  foreach corner $::env(CORNERS) {
    set scale [expr {[dict exists $scales $corner] ? [dict get $scales $corner] : 1}]
    set copy $work/$stem.$corner.spef
    set file [open $copy w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    sta::set_path_divider $divider
    read_spef -corner $corner $copy
    sta::set_path_divider /
  }
}
