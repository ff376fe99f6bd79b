# ROUTING LAYERS
# Signals and clocks on Metal2 to Metal5. Metal2 carries the cells' pin access and the
# SRAM pins, so it gets the largest reduction, but it is also one of the two vertical
# layers through the gaps of the middle band: at 0.65 the gaps overflowed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
