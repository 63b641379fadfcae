# ------------------------------------------------------------------------------
# setup.tcl
# Top netlist preparation after synthesis
# ------------------------------------------------------------------------------

source $::env(DSK_FLOW)/tcl/common.tcl
source $::env(DSK_FLOW)/tcl/scan.tcl

# Scan flops
scan_replace_flops scan_en

# The clock gates are instantiated in the RTL although the platform bars the
# cell from synthesis. They are counted, so that a loss shows in the log.
set gates [llength [instances_of_master sg13g2_slgcp_1]]
utl::info FLW 904 "Clock gates kept from the RTL: $gates"

# Tie cells, each serving up to eight loads, grouped in name order so that the
# bits of one register share a cell. Every flop has a reset pin, so each flop
# without a reset would otherwise get a tie cell of its own.
share_tie_cells sg13g2_tielo 8
share_tie_cells sg13g2_tiehi 8
