# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on Metal2 and Metal3 for pin access. Metal4 and Metal5 keep
# their whole capacity, since the clock trunks at double width and spacing
# share them with the nets that leave the RMW channels along the banks'
# east edge, where a reserve of 0.15 overflowed 239 edges.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Clock trunks (clock nets that drive tree cells) run on Metal4 and Metal5
# alone; leaf nets take the signal layers
set_routing_layers -clock Metal4-Metal5
