# ROUTING LAYERS
# The detailed router takes the clock nets, with their double spacing, up to M6 and M7, while the global router
# left them on M2 to M5, where the estimates put the lanes' clock pins 64 ps late at global route (run r20).
# Clock nets keep to those layers from here on, so that every estimate prices them as they will be routed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACROS
source $::env(TOP_SCRIPTS)/top_macros.tcl

# PINS
source $::env(TOP_SCRIPTS)/top_pins.tcl
