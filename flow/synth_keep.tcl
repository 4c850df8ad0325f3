# Clock multiplexer guard

# Keep the cells of every clock multiplexer: the phase 1 to 3 multiplexers
# drive nothing until scan stitching moves flops onto them.
setattr -set keep 1 clock_mux/c:*
