# -----------------------------------------------------------------------------
# dsk_plane_spare.toml
# Plane partition of release 1.0 with spare cells
# -----------------------------------------------------------------------------

include = "signoff/dsk_plane.limits.toml"
design  = "$eco_src/designs/dsk_plane.json"

# The layout is release 1.0's ECO partition with the spare islands added, so
# its function and synthesized netlist are those of the ECO
[vars]
eco_src       = "build/eco/src"
spare_results = "build/flow/dsk_plane_spare/results/ihp-sg13g2/dsk_plane/spare"
start         = "build/flow/dsk_plane_eco/results/ihp-sg13g2/dsk_plane/eco/6_final.odb"

[files]
synth = "build/flow/dsk_plane_eco/results/ihp-sg13g2/dsk_plane/base/1_2_yosys.v"
odb   = "$spare_results/6_final.odb"
gds   = "$spare_results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dsk_plane_func.sdc", "constraints/dsk_plane_lookup_r11.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsk_plane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux; test_mode is kept at its boundary so that all four instances and the top share one test interface"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are mapped and the chains are stitched by the flow; functional behaviour is compared with scan_en and test_mode low"

# -----------------------------------------------------------------------------
# Against release 1.0
# -----------------------------------------------------------------------------

# Every cell of release 1.0 keeps its place, its logic and its clock. The
# spare stage names every cell and net it adds spare_*, and it puts the spare
# flops at the ends of the two chains, so that no signed-off flop's scan input
# changes.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*", "scan_out*"]
reason = "the spare islands are new cells (spare_*), their inputs tied by their own tie cells, their flops clocked by their own cells from the register tree and stitched at the end of the two chains, through a buffer beside the last flop, so that the scan-out ports (scan_out*) now follow the last spare flop and no signed-off cell changes"

# Spare cells added, recorded only
[[goal]]
figure = "spare_cells_added"
value  = "cells_added"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name     = ["rx_lane*"]
modes    = ["func"]
input_ns = [-0.1, 4.3]

[[timing.port]]
name     = ["lkp_tag", "lkp_vld", "flush", "rd_req"]
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name     = ["test_mode", "scan_en", "scan_in"]
modes    = ["func"]
input_ns = [-0.1, 4.1]

# The lookup result's 7.233 ns are split anew for release 1.1, so that the
# partition and the top each keep about 0.1 ns (specification section 9.2)
[[timing.port]]
name      = ["lkp_hit", "head_tag", "head_vld", "lead"]
modes     = ["func"]
output_ns = [0.0, 5.85]

[[timing.port]]
name      = ["rd_data", "rd_vld", "rd_err"]
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["alarm", "drop"]
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0
