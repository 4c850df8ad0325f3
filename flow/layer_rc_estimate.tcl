# Layer resistance and capacitance for the global-route estimate
#
# Calibrated against sign-off's extraction of route-19: each layer's figure is the platform's,
# scaled by the ratio of two least-squares fits over the 93,287 routed nets, of the extracted and
# of the estimated wire capacitance (and resistance) on each net's routed length per layer (run
# record Hold correlation between global route and sign-off). The platform's estimate was 12%
# high in capacitance and 18% high in resistance over those nets, most on M2 and M3, and low on M6
# and M7. Vias keep the platform's values.
set_layer_rc -layer M2 -resistance 0.0383389 -capacitance 0.146451
set_layer_rc -layer M3 -resistance 0.0322996 -capacitance 0.136652
set_layer_rc -layer M4 -resistance 0.0202951 -capacitance 0.182373
set_layer_rc -layer M5 -resistance 0.0186654 -capacitance 0.151153
set_layer_rc -layer M6 -resistance 0.0115902 -capacitance 0.206067
set_layer_rc -layer M7 -resistance 0.0119128 -capacitance 0.19406
