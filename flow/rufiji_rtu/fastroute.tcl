# Global routing layers of the top from global routing on: the stage's PRE_GLOBAL_ROUTE_TCL, and
# FASTROUTE_TCL of the ECO stage, whose incremental routes read it again. Floorplan and placement
# keep the platform's setting (a quarter of each layer's tracks held back), since the placer's
# routability mode reads these values too.
#
# After the first iteration of top-19's detailed route most of its 33,682 violations lay on M2
# (7,230 end-of-line keep-out, 4,006 recheck, 3,335 shorts; runs/top-19.rst), the layer of the
# cells' pin access, which also carries the rails and the via stacks down from the M5 straps.
# The route's first two iterations took 35.8 and 39.5 min of its 2 h 8 min in top-21. The global
# route therefore takes more of M2 and M3 out of its capacity and less of the layers above M3.
# The cells stand dense at the junction, and that is where the global route runs out first. On
# top-22's clock tree database, 60% of M2, 45% of M3, 20% of M4 and 15% above still overflowed
# after 30 extra iterations; in global routes outside the flow on the same database, 45%, 35%,
# 20% and 15% still overflowed after 18 extra iterations, while 40%, 30% and 20% routed without
# overflow in one pass (1,374,142 um; demand M2 417k, M3 446k, M4 588k, M5 332k, M6
# 325k and M7 22k of its tracks, against 512k, 469k, 519k, 298k, 299k and 13k at the platform's
# 25%, which routes 1,359,894 um).
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
