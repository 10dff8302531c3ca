# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on Metal2 and Metal3 for pin access, and on TopMetal1 for the grid
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.5

# Clock trunks (clock nets that drive tree cells) run on Metal4 and Metal5
# alone; leaf nets take the signal layers
set_routing_layers -clock Metal4-Metal5
