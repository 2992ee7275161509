# Trunk nets first, then the global routing capacity
source [file join [file dirname [info script]] trunk_routing.tcl]

# Global routing capacity
# Pin access crowds Metal2 and Metal3, so they are derated harder than the
# upper layers. The placer keeps the flat figure of flow/layers.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
