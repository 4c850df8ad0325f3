Trial route of route-21 and its timing
======================================

Run ``trial-21``: ``make flow-final FLOW_ROUTE_TRIAL=1`` on ``route-21``'s global route (commit
8fa1c0a, 14 threads), which stops the detailed route after its first iteration, then streams the
GDS, and ``signoff run --only slack,clocks,electrical -D power=func`` on that layout (12 jobs,
``build/signoff/trial-21``). The first iteration took 34 minutes and left 49,752 routing
violations, so the layout is not a candidate for sign-off. It was made to read the fixes of
``route-21`` on extracted parasitics before a full route is spent on them. The global-route
view of each endpoint was timed again with ``flow/correlate.tcl`` and compared with the same
extraction.

Timing at sign-off
------------------

=========  ===============================  ===============================
Mode       Setup worst, failing (SS)        Hold worst, failing (FF)
=========  ===============================  ===============================
func       -61.3 ps, 101 (route-19: -5.6)   -0.9 ps, 1 (route-19: met)
bist       -61.3 ps, 101                    -0.9 ps, 1
shift      met                              -2.3 ps, 1 (route-19: -9.5, 1)
capture    met                              -2.3 ps, 1 (route-19: -25.3, 582)
=========  ===============================  ===============================

Hold at TT and SS is met in every mode (route-19: capture -6.1 ps on 64 and -20.0 ps on 488).
The clock check read 6 clock pins over 60 ps at TT in every mode, worst 73.1 ps at an alignment
``aligned_rows[40]`` register (route-19: 17, worst 140.5 ps), and port skew failed on 2 of the
472 ``core_clk`` port registers, worst ``u_interpolator/out_valid_q`` at 55.3 ps from the mean
against 52.1 (route-19: met). That register is one of the sinks that the global-route stage gave
a clock buffer of its own, whose delay moved it from the mean.
The one capture and shift endpoint is ``g_lane[0].u_lane/r_sin[41]`` (SI), the one func endpoint
the input ``rpt_data[21]``. Electrical fails on signal slew: 89 pins over 0.32 ns at SS, worst
0.4598 ns at a hold buffer's input (route-19: 3 pins, worst 0.3222 ns).

The setup misses are new. The worst path, ``g_lane[0].u_lane/next_turn[1]`` into
``fetched_column[120]``, carries five hold buffers (about 110 ps) on a functional path whose
last stages lie between two stripes: the flow's 80 ps of hold uncertainty between scan clocks
asked for them in capture, and the global-route view left the path at +0.1 ps of setup, which
the first iteration's detours and the extracted high-fanout nets (65 loads at 0.125 ns of slew)
did not keep.

Correlation on route-21
-----------------------

==============  ====================  ================  ================
Mode, corner    Extracted minus       5th percentile    Worst
                estimate, median      (ps)              (ps)
==============  ====================  ================  ================
capture, FF     -0.7 (route-19 -7.2)  -5.9 (-28.7)      -19.5
capture, TT     -0.8 (-15.7)          -7.3 (-31.3)      -19.4
capture, SS     -1.4 (-19.5)          -10.9 (-32.6)     -23.9
func, SS        -2.3 (-1.9)           -11.4 (-5.9)      -24.1
shift, FF       -0.5 (-0.7)           -3.0 (-3.8)       -19.5
==============  ====================  ================  ================

With the calibrated estimate, and the macro read paths no longer between scan clocks, the
global-route view tracks sign-off in capture within 1.4 ps at the median, against 7 to 20 ps on
``route-19``. The extraction is of a layout with routing violations, whose detours lengthen some
nets, so the tails are an upper bound of what a clean route will show.

Conclusion
----------

The 30 ps that the flow's constraints add between scan clocks is more than the error it was set
for. It costs functional setup on paths that cross a stripe boundary, and the capture error
that it covered has shrunk to a few picoseconds. The next flow run should carry about 10 ps
(the 5th percentile of the error), set in the stage hooks rather than in ``flow.sdc``, so that
changing it reruns only the tree and global-route stages.

Not run: a full detailed route of ``route-21``, and every sign-off check on this layout other
than slack, clocks and electrical. The clock check took 54 minutes.
