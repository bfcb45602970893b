# Global routing resources
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock nets on Metal4 and Metal5
# On Metal2 to Metal5 the router kept the clock on Metal2 and Metal3 (2.5 and
# 1.5 ohm/um against 0.8 and 0.7), and the long tree nets around the SRAMs put
# the latest core_clk pins 1.4 ns behind the earliest on the global-route
# estimate (runs/run19.rst).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
