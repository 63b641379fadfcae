# -----------------------------------------------------------------------------
# dsk_plane_metal.toml
# Plane partition with revision 2 in metal only
# -----------------------------------------------------------------------------

include = "signoff/dsk_plane.limits.toml"
design  = "$rev2_src/designs/dsk_plane.json"

# The layout is the base with spares, with revision 2 wired from its spare
# cells, and the synthesized netlist is that of the revision 2 RTL
[vars]
rev2_src      = "build/rev2/src"
metal_results = "build/flow/dsk_plane_metal/results/ihp-sg13g2/dsk_plane"
start         = "build/flow/dsk_plane_spare/results/ihp-sg13g2/dsk_plane/spare/6_final.odb"

[files]
synth = "$metal_results/base/1_2_yosys.v"
odb   = "$metal_results/metal/6_final.odb"
gds   = "$metal_results/metal/6_final.gds"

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
# Against the base with spares
# -----------------------------------------------------------------------------

# Only metal and via layers may change: the same cells in the same places,
# fill included
[frozen]
start = "$start"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers"]

# -----------------------------------------------------------------------------
# Port budgets, as for the signed-off partition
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
