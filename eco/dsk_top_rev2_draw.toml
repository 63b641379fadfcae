# -----------------------------------------------------------------------------
# dsk_top_rev2_draw.toml
# Mutants of revision 2 at the top
# -----------------------------------------------------------------------------

include = "signoff/dsk_top_metal.toml"

# Revision 2 changes the slice parity checker's alarm in the partition and the
# ALARM drop bits and ID in the registers. Every other module is simulated as
# written, so that the draw falls in those two and the wiring of both levels.
[[mutants.keep]]
module = "dsk_sync"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_rst_sync"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_rst_dist"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_lane_aligner"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_repeat_check"
reason = "unchanged by revision 2, drawn with the repeated frame tag change"

[[mutants.keep]]
module = "dsk_deskew_buffer"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_desc_table"
reason = "unchanged by revision 2, which leaves the descriptor's error flag and the drops as they were"

[[mutants.keep]]
module = "dsk_read_ctrl"
reason = "unchanged by revision 2, which leaves rd_err as it was"

[[mutants.keep]]
module = "dsk_align_ctrl"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_merge"
reason = "unchanged by revision 2"

[[mutants.keep]]
module = "dsk_apb_bridge"
reason = "unchanged by revision 2"
