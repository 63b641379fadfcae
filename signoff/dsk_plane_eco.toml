# -----------------------------------------------------------------------------
# dsk_plane_eco.toml
# Plane partition with the repeated frame tag change
# -----------------------------------------------------------------------------

include = "signoff/dsk_plane.limits.toml"
design  = "$eco_src/designs/dsk_plane.json"

# The layout is the signed-off partition with the change taken in on top, and
# the synthesized netlist is that of the patched RTL
[vars]
eco_src     = "build/eco/src"
eco_results = "build/flow/dsk_plane_eco/results/ihp-sg13g2/dsk_plane"
start       = "build/flow/dsk_plane/results/ihp-sg13g2/dsk_plane/repair/6_final.odb"

[files]
synth = "$eco_results/base/1_2_yosys.v"
odb   = "$eco_results/eco/6_final.odb"
gds   = "$eco_results/eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dsk_plane_func.sdc"]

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
# Against the signed-off partition
# -----------------------------------------------------------------------------

# The four top instances share this one abstract, so its pins, their order
# and the outline stay as they are. Every cell of the signed-off layout keeps
# its place and its logic. The repeat check's registers and cells are new, the
# alarm register reads its old input ORed with the repeat flag, the new flops
# hang on existing clock leaves, and the chain takes them in before the flop
# nearest to them, whose scan input then comes from the last new flop.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["u_repeat.*", "eco_clock_*", "u_checker.alarm$_DFF_PN0_", "u_table.from_pos[2]$_DFFE_PN1P_"]
reason = "the repeated frame tag change adds the repeat check (u_repeat registers and its eco_ cells, which are new and so no change), ORs its flag into the alarm register's input, and stitches its 31 flops into chain 1 before u_table.from_pos[2], whose scan input is all that changes of that register; the new flops hang on clock buffers of their own (eco_clock_*), each fed by a leaf of the register tree, so that they hold the partition's mean clock arrival"

# Cells added, removed, resized or moved, against the partition's cells
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 3.0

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

[[timing.port]]
name      = ["lkp_hit", "head_tag", "head_vld", "lead"]
modes     = ["func"]
output_ns = [0.0, 5.95]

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
