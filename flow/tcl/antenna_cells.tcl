# ------------------------------------------------------------------------------
# antenna_cells.tcl
# Antenna cells at the pins of hardened blocks, for both levels
# ------------------------------------------------------------------------------

# The abstract of a hardened block (an SRAM, or the partition at the top)
# gives the router no antenna figures for the metal and gates inside it, so a
# net that reaches one of its pins can break the rule in the GDS while the
# router's check passes. An antenna cell goes beside each input of each block
# and beside each gate input that a block output drives; detailed placement
# then finds each a legal site. Each cell is named the prefix and the count of
# instances when it is made. Returns the number of cells added.
proc add_block_antennas {blocks prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          if {[[[$load getInst] getMaster] isBlock]} continue
          lappend places $load
        }
      }
      foreach place $places {
        lassign [$place getAvgXY] found x y
        set cell [odb::dbInst_create $block $master "${prefix}_[llength [$block getInsts]]"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr added
      }
    }
  }
  return $added
}
