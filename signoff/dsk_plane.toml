include = "signoff/dsk_plane.limits.toml"
design = "designs/dsk_plane.json"

[[mode]]
name = "func"
sdc = ["constraints/dsk_plane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsk_plane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux; test_mode is kept at its boundary so that all four instances and the top share one test interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped and the chains are stitched by the flow; functional behaviour is compared with scan_en and test_mode low"
