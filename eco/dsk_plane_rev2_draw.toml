# -----------------------------------------------------------------------------
# dsk_plane_rev2_draw.toml
# Mutants of revision 2 in the partition
# -----------------------------------------------------------------------------

include = "signoff/dsk_plane_metal.toml"

# Revision 2 changes only the slice parity checker's alarm, so every other
# module of the partition is simulated as written and the draw falls in the
# checker and the partition's wiring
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
reason = "unchanged by revision 2, which leaves the descriptor's error flag as it was"

[[mutants.keep]]
module = "dsk_read_ctrl"
reason = "unchanged by revision 2, which leaves rd_err as it was"
