# ------------------------------------------------------------------------------
# routing_layers.tcl
# Signal layers and global-route capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back on each layer for the detailed router. Metal2 carries
# most pin access, so it is reduced the most.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.20
set_global_routing_layer_adjustment Metal5 0.20
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
