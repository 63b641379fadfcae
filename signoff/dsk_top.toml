include = "signoff/dsk_top.limits.toml"
design = "designs/dsk_top.json"

# The DRC decks on a 3.3 x 1.5 mm die outlast the default time-outs. The top
# holds fewer than 10,000 cells of its own, so the kit's extra rules run too,
# and their latch-up deck takes hours on this die
patience = 4

# The final database and GDS are those of the post-route repair
[files]
synth = "$top_results/base/1_2_yosys.v"
odb = "$top_results/repair/6_final.odb"
gds = "$top_results/repair/6_final.gds"

[vars]
top_results = "build/flow/dsk_top/results/ihp-sg13g2/dsk_top"
plane_views = "build/flow/dsk_plane/views"
plane_gds = "build/flow/dsk_plane/results/ihp-sg13g2/dsk_plane/repair/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "every register is word aligned and no field lies above bit 13 of the write data; an access is pending from psel until pready, so the bridge does not need penable"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test_mode every reset comes straight from its pin, past the synchronizers, so that shift never pulses a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "u_regs.irq_core"]
reason = "four-phase request and acknowledge of the register bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset"]
reason = "the core-in-reset status is taken into the APB domain through a two-flop synchronizer, and answers accesses with pslverr while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "held by the bridge from the start of a request until the acknowledge falls, and taken in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "loaded only on the clk edge at which the acknowledge rises and held through a core reset too until the request falls, and taken into prdata and pslverr only on the synchronized acknowledge (scripts/handshake_sim sweeps core resets across an access)"

