Timing ECO on route-19
======================

Run ``eco-19``: the ECO stage of commit b902de9 (``make flow-eco``) on ``route-19``'s final
database and the flow's extracted parasitics. The stage now runs in two sessions: repair,
placement and the touched nets' global route (``flow/eco.tcl``, four threads, ``make
flow-eco-repair``), which writes ``6_0_eco_grt.odb``, and the detailed route from that database
(``flow/eco_route.tcl``, 14 threads), followed by the flow's final report and GDS for the
``eco`` variant. The repair session ran from 15:47 to 16:01, beside the whole sign-off of
``route-19``; the detailed route started at 16:33, once both sign-off variants had ended, and was
stopped by hand at 19:02, in its fourth start, for want of time. Nothing of this run is signed
off, and it left no final database.

Changes to the stage
--------------------

- **Scan input buffers.** The whole sign-off of ``route-19`` failed ``port_buffers`` on
  ``scan_in[3]`` (run record Whole sign-off of route-19). The RTL leaves ``scan_in`` unread, so
  the flow's port buffering finds no load on it, and scan stitching joins each port straight to
  its chain's first flop. The stage now buffers each ``scan_in`` port whose loads are not all
  buffers, as it does the ``scan_out`` ports; on ``route-19`` that is ``scan_in[3]`` alone.
- **Clock buffers for far sinks.** Sign-off limits the slew at the clock pins of registers,
  clock gates and macros to 60 ps at TT; 17 pins were over on ``route-19`` (20 in func mode by an
  own reading of sign-off's TT view). Each sits 40 to 90 um from its net's driver, while the
  net's other sinks are close to the driver. The stage now loads the typical corner beside the
  flow's two, takes the sinks over 55 ps there, groups a net's far sinks within 20 um, and gives
  each group a BUFx4 at its centre. The buffer's input is a buffer pin, which the limit does not
  cover.
- **A typical corner.** The stage's hold repair now sees TT too, where sign-off read -6.1 ps in
  capture.

The repair session
------------------

The stage's own view of the routed database, three corners with the flow's extracted
parasitics, before any change:

.. code-block:: text

   worst slack max -5.8
   worst slack min -32.2
   tns max -5.8
   tns min -3847.0

Sign-off read setup -5.6 ps and hold -25.3 ps on the same database: the stage's view is the more
pessimistic on hold, since its SDC keeps every mode's paths at once. The repair:

.. code-block:: text

   eco: scan_in[3] buffered at (0.24, 55.98)
   eco: clock sink u_interpolator/snr_1_q[101]$_DFF_P_/CLK at (67.5, 46.4), 140.5 ps, on clknet_3_4_0_u_interpolator\/g_snr\[1\].u_clock_gate\/gated_clk_phase1
   eco: clock buffer triglav_clock_sink_buffer_7_33721 for 1 sinks at (67.5, 46.4)
   eco: 11 clock buffers for far sinks over 55 ps
   [INFO RSZ-0034] Found 95 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 93 buffers in 93 nets.
   [INFO RSZ-0098] No setup violations found
   worst slack max 1.9
   [INFO RSZ-0046] Found 2078 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -26.447 | -4543.728 | u_matrix_store/u_ram_1/rdata[127]$_DFF_P_/D
    final |       0 |    1855 |            0 |    +0.5% |  10.006 |   0.000 | u_interpolator/x1_carry_q[225]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1855 hold buffers.
   eco: 2817 cells added, 3 resized, wiring removed from 2739 of 5556 nets

The 23 sinks over 55 ps at TT on the stage's view are the 20 that sign-off's own TT view gives
over 60 ps, with the same slews to 0.1 ps, and three between 55 and 60 ps (commit b902de9's
message says 25; the log lists 23). Slew repair, with the
clock buffers in, took setup from -5.8 to +1.9 ps before setup repair had anything to do; hold
repair brought every endpoint to the 10 ps margin on the stage's view. The stage counts 2,817
new cells: 1 port buffer, 11 clock buffers, 93 slew buffers and 2,712 hold buffers (the repair
prints 1,855: its count restarts when it backs a buffer out, as noted in run record Route of the
current commit: route-19 to GDS). Nets that repair adds or splits have no wire parasitics in
this view (``EST-0027``). Detailed placement moved only the new and resized cells (largest move
21.4 um), and the touched nets' global route took seconds.

Detailed route
--------------

Every net of the block still carries its global route, and the router worked through the whole
die in each start, at the pace and memory of a full route (peak 43.9 GB at 14 threads, against
42.8 GB for ``route-19``'s own route). It stopped three times on a pin without an access point,
each time a scan flop's scan input or scan enable:

.. code-block:: text

   start 1, iteration 0 at about 35%, 3,690 violations:
   [ERROR DRT-1231] Pin u_interpolator\/upper_fields\[73\]$_DFF_P_/SE does not have access point
   eco: retry 1 after DRT-1231 on u_interpolator\/upper_fields\[73\]$_DFF_P_/SE: wiring removed from 5 nets: ...
   start 2: iteration 0 14,723 violations (26.6 min), iteration 1 6,854 (24.9 min), then in iteration 2:
   [ERROR DRT-1231] Pin u_decode_path\/g_lane\[1\].u_lane\/g_slot\[0\].trig\[276\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_decode_path\/g_lane\[0\].u_lane\/g_slot\[2\].trig\[85\]$_DFF_P_/SI does not have access point
   eco: retry 2 after DRT-1231 on u_decode_path\/g_lane\[0\].u_lane\/g_slot\[2\].trig\[85\]$_DFF_P_/SI: wiring removed from 5 nets: ...
   start 3: iteration 0 17,859 violations (23.5 min), iteration 1 9,953 (22.9 min), then in iteration 2:
   [ERROR DRT-1231] Pin u_decode_path\/g_lane\[1\].u_lane\/g_slot\[0\].trig\[276\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_decode_path\/g_lane\[0\].u_lane\/g_slot\[0\].trig\[315\]$_DFF_P_/SE does not have access point
   eco: retry 3 after DRT-1231 on u_decode_path\/g_lane\[0\].u_lane\/g_slot\[0\].trig\[315\]$_DFF_P_/SE: ...

The retry of commit b902de9 removed the wiring on the instance of the last pin named only, so
``trig[276]``, named first in start 2, stopped start 3 again; commit 036debc handles every pin
named since the last start. Each start ran the first iteration over the whole die again, and
the first iteration of start 3 ended with more violations than that of start 2 (17,859 against
14,723). Of the three flops, only ``trig[85]`` has a new
cell within a micron of it in its own or a neighbouring row (three hold buffers), read in the
stage's database: a pin's access is not lost only beside the ECO's new cells.

Diagnosis
---------

On this block an ECO's detailed route is a full detailed route of about 2.5 hours or more when
it converges, with a risk of stopping on DRT-1231 in any iteration, each stop costing the
iterations before it. The repairs that it carries (the scan input buffer, the far clock sinks'
buffers, hold repair with the typical corner loaded) can go into the flow's stages before
detailed routing, where one full route follows anyway: the clock buffers in the tree stage, the
scan input buffers in scan stitching, and the typical corner in the global-route stage's repair.
The scan input buffers are in scan stitching since commit f115ac8. For the clock buffers, the
distance from a sink to its driver does not pick the sinks: on ``route-19``'s final database 135
clock pins of registers, clock gates and macros lie over 40 um (Manhattan) from their net's
driver, up to 136.5 um, and only 20 are over the slew limit (read by an own odb script, not
committed). A slew reading on the global route's parasitics is the candidate; not done here.

Not done: a complete detailed route of the ECO, its final report and GDS, sign-off on it.
