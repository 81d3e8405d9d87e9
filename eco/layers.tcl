# The base's global-route layer adjustments (flow/global_route.tcl), for every global route of the second revision:
# M2 and M3 carry the pin access under the dense rows and keep more spare tracks. The legalization's incremental
# global route ran without them on flow17's cut, so the guides of its 2,997 rerouted nets were laid against the full
# capacity of M2 and M3; the detailed route's first iteration then left 11,530 violations. That this was their cause
# is inferred, not yet shown: the next route of the cut shows it.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
