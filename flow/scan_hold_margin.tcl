# Flow margin on hold between scan clocks
#
# flow.sdc carries sign-off's 50 ps of hold uncertainty between different scan
# clocks. Before detailed routing the flow times the block on an estimate of
# its wires, which reads hold between two scan clocks a little better than
# extraction does, since the separate scan clock trunks share no path whose
# error would cancel. On the trial route of route-21, with the calibrated
# layer values, the 5th percentile of that error in capture was 5.9 ps at FF,
# 7.3 at TT and 10.9 at SS (run record Trial route of route-21 and its
# timing), so the tree and global-route stages add TRIGLAV_SCAN_HOLD_MARGIN
# (ps) to it. The 30 ps that the flow added before asked for hold buffers on
# functional paths whose last stages cross from one stripe to another, and
# broke their setup (design review case 31).
#
# Sourced after flow.sdc has been read in the tree stage's hook, and in the
# global-route stage's set-up hook.

set triglav_scan_hold [expr { 50.0 + $::env(TRIGLAV_SCAN_HOLD_MARGIN) }]
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if { $launch != $capture } {
      set_clock_uncertainty -hold $triglav_scan_hold \
        -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
    }
  }
}
puts "triglav: hold uncertainty between scan clocks $triglav_scan_hold ps"
