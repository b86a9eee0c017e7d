# Layers and cuts of the route stage, so that the rerouted nets see the top as
# it was routed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.15

set spare_pattern spare_c*
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_calls 4              ;# detailed routes while markers fall
set route_time_limit 900       ;# s per detailed route
