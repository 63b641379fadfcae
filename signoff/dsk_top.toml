include = "signoff/dsk_top.limits.toml"
design = "designs/dsk_top.json"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped and the chains are stitched by the flow; functional behaviour is compared with scan_en and test_mode low"
