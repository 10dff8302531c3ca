# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on Metal2 and Metal3 for pin access, and on TopMetal1 for the
# grid. Metal4 and Metal5 keep their whole capacity, since the clock trunks
# at double width and spacing share them with the sample bus; with a
# reserve of 0.15 the spine's centre overflowed 2,700 edges.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.5

# Clock trunks (clock nets that drive tree cells) run on Metal4 and Metal5
# alone; leaf nets take the signal layers
set_routing_layers -clock Metal4-Metal5
