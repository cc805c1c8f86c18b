# Global routing layers of the top from global routing on: the stage's PRE_GLOBAL_ROUTE_TCL, and
# FASTROUTE_TCL of the ECO stage, whose incremental routes read it again. Floorplan and placement
# keep the platform's setting (a quarter of each layer's tracks held back), since the placer's
# routability mode reads these values too.
#
# After the first iteration of top-19's detailed route most of its 33,682 violations lay on M2
# (7,230 end-of-line keep-out, 4,006 recheck, 3,335 shorts; runs/top-19.rst), the layer of the
# cells' pin access, which also carries the rails and the via stacks down from the M5 straps.
# The route's first two iterations took 35.8 and 39.5 min of its 2 h 8 min in top-21. The global
# route therefore takes less of M2 and M3 and more of the layers above, so that the long nets of
# the spine leave the lower layers to pin access.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
