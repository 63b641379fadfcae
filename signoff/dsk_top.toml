include = "signoff/dsk_top.limits.toml"
design = "designs/dsk_top.json"

[files]
synth = "build/flow/dsk_top/results/ihp-sg13g2/dsk_top/base/1_2_yosys.v"
odb = "build/flow/dsk_top/results/ihp-sg13g2/dsk_top/base/6_final.odb"
gds = "build/flow/dsk_top/results/ihp-sg13g2/dsk_top/base/6_final.gds"

[vars]
plane_views = "build/flow/dsk_plane/views"
plane_gds = "build/flow/dsk_plane/results/ihp-sg13g2/dsk_plane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsk_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsk_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "dsk_plane"
lef = "$plane_views/dsk_plane.lef"
gds = "$plane_gds"
lib = { slow = "$plane_views/dsk_plane_slow.lib", typical = "$plane_views/dsk_plane_typ.lib", fast = "$plane_views/dsk_plane_fast.lib" }

# Test controls in functional mode, budgeted as the scan ports
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped and the chains are stitched by the flow; functional behaviour is compared with scan_en and test_mode low"
