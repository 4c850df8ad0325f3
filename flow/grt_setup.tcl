# Global-route layer adjustments, sourced before global routing (PRE_GLOBAL_ROUTE_TCL)
#
# The platform derates every layer by 0.25. On the first trial route (route-10) the router's first
# iteration left 56% of its violations on M2 and 27% on M3, and global routing had filled M2 and
# M3 to 36%, so M2 and M3 are derated more. Derating them alone overflowed on M4 and M6 in the
# middle matrix-store pin channel (grt-11, grt-11b): horizontal wires there have only M4 and M6,
# since the macros block the layers below. M4 and M6 are therefore derated less than the platform
# does, and M5 and M7 a little less. With these figures global routing ended with no overflow
# (grt-11d). Placement keeps the platform's setting, which this file does not change.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
puts "triglav: global-route layer adjustments M2 0.40, M3 0.35, M4 0.10, M5 0.15, M6 0.10, M7 0.15"

# Estimate wires with the layer values calibrated against extraction
source $::env(TRIGLAV_FLOW)/layer_rc_estimate.tcl

# The flow's hold margin between scan clocks, and the setup margin that the
# stage's repairs keep, hold buffers included (flow/backend.mk)
source $::env(TRIGLAV_FLOW)/scan_hold_margin.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(TRIGLAV_SETUP_MARGIN)
puts "triglav: setup margin $::env(SETUP_SLACK_MARGIN) ps"
