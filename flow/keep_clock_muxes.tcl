# Clock multiplexer guard

# The phase 1 to 3 multiplexers drive nothing until scan stitching moves
# flops onto them, so keep them through dead-logic removal.
set clock_muxes [get_cells -hier *clock_mux*]
if { [llength $clock_muxes] == 0 } {
  utl::error FLW 925 "The design has no clock multiplexer cells."
}
set_dont_touch $clock_muxes
