Repair at global route, and the scan_out buffers at placement
=============================================================

Two trial runs, each in a scratch folder of its own, that decide the settings of the next full
route: ``grt-17r``, the global-route stage with its repair on the tree of ``cts-17``, and
``place-exp``, the placement stage with scan stitching that buffers the ``scan_out`` ports. Both
(and the third, ``grt-17r25``, below) started from ``route-17``'s own stage databases (the flow of commit e21099f), eight and six
threads, by hand with the flow's ``make`` command line and the one setting under trial.

grt-17r: repair at global route
-------------------------------

``SKIP_INCREMENTAL_REPAIR=0`` on ``4_cts.odb`` of ``route-17``, all else as in the flow (hold
margin 10 ps, slew and capacitance margins 20%). The stage took 54 minutes (5.5 GB): pin access
11, global route 4, slew repair 4, setup and hold repair 32.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1419790 um
   Total          9677813       1984343           20.50%             0 /  0 /  0
   [INFO RSZ-0034] Found 129 slew violations.
   [INFO RSZ-0038] Inserted 231 buffers in 123 nets.
   [INFO RSZ-0094] Found 98 endpoints with setup violations.
       final |       0 |       8 |        3 |      0 |     0 |    +0.0% |    0.221 |   -16718.7 |        0.0 |      0 | u_decode_path\/g_lane\[0\].u_lane\/r_y\[22\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1424 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -31.426 | -1745.804 | u_interpolator/tone_value[48]$_DFF_P_/D
       final |       0 |    1839 |            0 |    +0.3% |  10.002 |   0.000 | u_interpolator/skid_q[17]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1839 hold buffers.
   Took 1945 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO ANT-0002] Found 0 net violations.

The flow's own timing on the written database (a script of this run: global-route parasitics,
both corners, the flow's merged constraints), against the same measure of ``route-17``'s global
route (``grt-17``), which had no repair:

=============================  ==========  ===========
Figure                         ``grt-17``  ``grt-17r``
=============================  ==========  ===========
Worst setup slack (ps)         -64.0       +0.3
Setup TNS (ns)                 -3.25       0.0
Worst hold slack (ps)          -31.4       +1.7
Hold TNS (ns)                  -1.65       0.0
Pins over the slew limit       64          24
Overflow                       0           0
=============================  ==========  ===========

On the routed block the whole sign-off gave setup -50.7 ps and hold -44.0 ps (run record Whole
sign-off of route-17): the flow's timing at global route was 13.3 ps pessimistic for setup and
12.6 ps optimistic for hold. Hold repair at global route with a 10 ps margin ended 8.3 ps short
of the margin once legalization and the incremental global route had run, so a margin that
covers both would be 21 ps.

A second trial with a 25 ps margin (``grt-17r25``, the same tree, the margin on the command line)
found 28,733 endpoints under the margin before hold repair, against 1,424 at 10 ps, and had
reached iteration 330 of its hold repair (1,036 buffers, worst -2.5 ps) after about 20 minutes
when it was stopped, to land this record. The flow's timing on ``grt-17r``'s database counts the
endpoints under each hold slack (``report_checks -path_delay min -slack_max``, one endpoint a
clock group, so an endpoint timed in several groups counts in each):

==============  =====  =====  =====  =====  =====  =====  ======  ======
Slack under     10 ps  11 ps  12 ps  13 ps  14 ps  15 ps  20 ps   25 ps
==============  =====  =====  =====  =====  =====  =====  ======  ======
Endpoints       13     699    1,822  3,337  5,243  7,778  38,728  52,975
==============  =====  =====  =====  =====  =====  =====  ======  ======

Most of the block's endpoints sit between 10 and 25 ps, so a margin of 21 ps does not fit one
stage's repair. The flow keeps its 10 ps margin, and the rest of the gap (an estimated -11 ps at
the worst endpoint after routing) stays a listed hold miss until its cause, not yet traced, is
removed. Repair at global route is now part of the flow (``SKIP_INCREMENTAL_REPAIR = 0``).

place-exp: scan_out buffers at stitching
----------------------------------------

The placement stage on ``route-17``'s floorplan with the scan stitching of commit c33dd4e, which
puts a ``BUFx4`` between each chain's test-mode gate and its ``scan_out`` port (sign-off's
electrical check failed ``port_buffers`` on all 16 ports of ``route-17``):

.. code-block:: text

   [INFO FLW-0935] Stitched 25944 scan flops into 16 chains over 4 phases; 976 on the register clock, 164 clock gates cloned.
   [INFO FLW-0940] Placement summary in .../triglav_detail_place.rpt: WNS 42.2 ps, utilization 50.7%.

``route-17``'s placement gave +43.3 ps and 50.7%. The floorplan and scan checks
(``scripts/check_floorplan.py`` on the scratch results) pass all 17 items, among them 16 chains of
1,621 to 1,622 flops, and sign-off's early checks on the placed database (lock, placement,
exceptions, SDC, constraints) pass.

Not run: a tree, route or sign-off of either change. Both take effect in the next full route.
