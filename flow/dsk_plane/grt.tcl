# ------------------------------------------------------------------------------
# grt.tcl
# Plane partition global-route rules and capacity
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl

# The tree's wide rules are taken off its nets, because with them the router
# stopped in the antenna repair's second pass (GRT-0183, heap underflow) and
# spent a full pass on each clock net before that
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# ------------------------------------------------------------------------------
# Antenna cells at the SRAMs' pins
# ------------------------------------------------------------------------------

# The router's antenna check does not see the metal and gates inside an
# SRAM, so a net that reaches an SRAM pin can break the rule in the GDS
# while the check passes. An antenna cell goes beside each SRAM input and
# beside each gate input that an SRAM output drives, and detailed placement
# finds it a legal site.
set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
proc add_antenna {net x y} {
  set count [llength [[ord::get_db_block] getInsts]]
  set inst [odb::dbInst_create [ord::get_db_block] $::antenna_master "sram_antenna_$count"]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::antenna_master $antenna_master

set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_antenna $net [microns $x] [microns $y]
      incr added
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] found x y
        add_antenna $net [microns $x] [microns $y]
        incr added
      }
    }
  }
}
utl::info FLW 963 "Added $added antenna cells at the SRAMs' pins"

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Global-route capacity
# ------------------------------------------------------------------------------

# The corridor carries about 170 nets upright, so little of Metal2 and Metal4
# is held back. Region adjustments that held more back in the cell areas only
# reduced capacity and overflowed (1,677). Metal5 carries no cell pins.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
