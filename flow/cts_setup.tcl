# Clock tree set-up

# Estimate clock wires on M5
# The platform's estimate is 51 ohm/um, nearly three times M5's, and it
# lengthens the tree's insertion delay.
set_wire_rc -clock -layer M5
