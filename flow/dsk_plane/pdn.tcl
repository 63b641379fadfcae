# ------------------------------------------------------------------------------
# pdn.tcl
# Plane partition power grid
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins, where the top's
# TopMetal2 straps land. Metal5 straps run only over the SRAMs: over the rows
# they would lie parallel to the Metal1 rails, and the grid generator refuses
# the rails between them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 50.16 -spacing 21.08 -offset 12.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 (VDD! in the lower third,
# VDDARRAY! above it, VSS! full height), so Metal5 stripes cross them at a
# pitch that puts several on each of those regions.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -spacing 5.36 -offset 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
