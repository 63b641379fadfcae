# ------------------------------------------------------------------------------
# dsk_plane_lookup_r11.sdc
# Lookup result budget of release 1.1
# ------------------------------------------------------------------------------

# Read after dsk_plane_func.sdc. Release 1.1 splits the lookup result's cycle
# anew, so that the partition and the top each keep a margin (Egress Plane
# Deskewer Specification, section 9.2).
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 5.85 [get_ports {lkp_hit head_tag[*] head_vld lead}]
