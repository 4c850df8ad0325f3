Route-21 to global route
========================

Run ``route-21``: the flow of commit 2e31de4 (``make flow-grt``, eight threads, from synthesis),
the first run with the closure fixes of the runs Hold correlation between global route and
sign-off and ECO routing on route-19: the BIST's expected word registered, the global-route
estimate calibrated, 80 ps of hold uncertainty between scan clocks in the flow's constraints,
TT among the flow's corners, each macro clocked on its read registers' phase 100 ps ahead of
them, and far clock sinks buffered at global route. The global-route stage's own hook was
changed while the run was at that stage (commit 2e31de4, delay cells allowed in a second hold
repair), before the hook was read. The stamps were brought up to the committed files after the
run, and the results kept.

Stages
------

Synthesis gave 143,829 cell instances, 8,767 of them buffers and ties (route-19: 143,821 and
8,760). Placement stitched 26,068 scan flops (128 more, the expected word), cloned 180 clock
gates and moved the ten macro clock gates to their read registers' phases (0, 0, 1 and 1 for the
report buffer, 2, 2, 2, 3, 3 and 3 for the matrix store), and missed setup at SS by 21.8 ps on 36
dequantizer endpoints, which the tree stage repaired.

.. code-block:: text

   macro clock: function u_matrix_store\/u_ram_4\/u_macro clock pin 463.4 ps, read registers 530.3 ps, ahead by 66.9 ps, 0 buffers
   macro clock: function u_report_buffer\/u_ram_0\/u_macro clock pin 481.4 ps, read registers 592.0 ps, ahead by 110.6 ps, 0 buffers
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3375 hold buffers.
   clock sinks: cts_repair, 26536 clock pins, 28 over 60 ps at TT, worst 145.6 ps

The tree stage brought eight macro clock pins within 13 ps of the 100 ps offset (66.9 to 112.1
ps over all ten). ``u_matrix_store/u_ram_4`` arrived only 66.9 ps ahead without a chain, and a
chain can only delay a pin. ``u_report_buffer/u_ram_1`` overshot to 85.6 ps with its one buffer. Its hold repair stopped at -85.8 ps on its own
view with 3,375 hold buffers. The worst endpoints are capture paths between stripes whose hold
need exceeds their functional setup slack: ``g_lane[0].u_lane/r_sin[26]`` has 67.8 ps of setup at
SS and its launch and capture clocks stand 74 ps apart in test mode, so the buffers that hold asks
for would break setup. A trial of the tree stage with the kit's delay cells allowed (``cts-21h``,
scratch folder, stopped after 4,690 repair iterations) stood at -86.2 ps on the same endpoint.

The global-route stage routed with no overflow (20.62% of the tracks, 1,432,957 um). The stock
repair found 1,754 hold endpoints and took 55 minutes to leave 44 at -21.1 ps (RSZ-0064, 110 hold
buffers); the second repair, with the delay cells allowed, took them to the margin with 38. On the
calibrated estimate 102 clock pins stood over 60 ps at TT, the worst at 329.7 ps on an alignment
leaf net; 24 clock buffers for the sinks over 50 ps and a last repair (18 hold buffers) left none.

.. code-block:: text

   clock sinks: grt_repaired, 26539 clock pins, 102 over 60 ps at TT, worst 329.7 ps
   clock sinks: 24 clock buffers for far sinks over 50 ps
   clock sinks: grt_final, 26539 clock pins, 0 over 60 ps at TT, worst 59.7 ps
   worst slack max 0.1
   worst slack min 10.0

============================================  ===================  ===================
Figure                                        route-19             route-21
============================================  ===================  ===================
Placed cells                                  142,076              141,752
Placement setup at SS                         +31.4 ps             -21.8 ps
Tree stage setup, hold (own view)             +0.1, -40.0 ps       -11.3, -85.8 ps
Cells after the tree stage                    not recorded         164,293 (53.9%)
Global-route overflow                         0 (20.3%)            0 (20.62%)
Global-route setup, hold (own view)           +1.5, +10.0 ps       +0.1, +10.0 ps
Clock pins over 60 ps at TT (own view)        not measured         0 (worst 59.7 ps)
Global-route stage time                       77 min               93 min
============================================  ===================  ===================

The route-21 hold figures count 80 ps between scan clocks, route-19's 50 ps. The global-route
view shows no miss of any class, so the detailed route may start from it.

Detailed route
--------------

``make signoff SIGNOFF_RECORD=1`` at commit 8d508dd started the detailed route from this global
route (the stage stamps of synthesis to global route matched, so no earlier stage ran again), at
14 threads. It ended with no routing violation after eight iterations in 2 h 50 min, with a peak
of 44.8 GB (route-19: 2 h 49 min in the same eight iterations, 43.8 GB):

.. code-block:: text

   iteration   0      1      2      3     4     5     6     7
   violations  49752  7553   5680   251   14    7     7     0

Antenna check: no net or pin violation. Fill, the final report and the GDS took 7 minutes. The
final database holds 398,059 instances, of them 220,801 fillers and 8,981 taps; the layout
picture ``images/route.png`` is drawn from its GDS by ``flow/gds_image.py``. Its sign-off is run
record Whole sign-off of route-21.

Left open: the tree stage's stuck
endpoints show a conflict that the global-route repair met only on its own estimate: where
stripes cut a functional path with little setup slack, the capture hold between scan clocks needs
a smaller skew between the phase trees at those registers, not more buffers.
