# CLOCK LAYERS
# The placed database may come from a run with the platform's clock layers,
# so the clock layers are set again here, from MIN_CLK_ROUTING_LAYER up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
