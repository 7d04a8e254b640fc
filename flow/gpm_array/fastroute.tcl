# The top's global-route layers and capacity: the kit's script (kit_fastroute_script), then the
# layer adjustment of the top's setup (route_layer_adjustment, routing section) over the signal
# layers. The route stage, the ECO's route and the patch round's route source it through
# fastroute_script, which the top's setup points here.
source $kit_fastroute_script
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_layer_adjustment
