# Global-route layer adjustments, sourced before global routing (PRE_GLOBAL_ROUTE_TCL)
#
# The platform derates every layer by 0.25. On the first trial route (route-10) the router's first
# iteration left 56% of its violations on M2 and 27% on M3, spread evenly over the core, while
# global routing had filled M2 and M3 to 36% and M5 to M7 to 5 to 18%. Derating M2 and M3 more,
# and the layers above M4 less, moves global wires up from the layers on which the cells' pins are
# reached. Placement keeps the platform's setting, which this file does not change.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
puts "triglav: global-route layer adjustments M2 0.55, M3 0.45, M4 0.25, M5 to M7 0.15"
