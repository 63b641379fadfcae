# ------------------------------------------------------------------------------
# grt.tcl
# Plane partition global-route capacity
# ------------------------------------------------------------------------------

# Metal5 carries no cell pins and was 18% used, so the detailed router needs
# little of it kept back. Its tracks are what the pin channel's mouth lacks.
set_global_routing_layer_adjustment Metal5 0.05
