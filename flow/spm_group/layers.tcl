set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock trunks stay on M5 and M6 inside the group, so the whole clock net is held there.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ADJUSTMENTS
# Cell pins crowd M2 to M4. M5 and M6 see few pin accesses, and M6 already loses one track in four to
# its obstructions, so the platform's flat 25% is not taken from them again. Over the macros M5 is the
# only way up for the spine feed-through, and the straps already take their tracks.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
