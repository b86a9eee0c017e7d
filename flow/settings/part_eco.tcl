# Layers and cuts of the route stage, so that the rerouted nets see the block
# as it was routed.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6 0.3

set spare_pattern spare_c*
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_calls 2              ;# detailed routes while markers fall
set route_time_limit 900       ;# s per detailed route
