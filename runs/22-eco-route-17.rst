Timing ECO on route-17
======================

Run ``eco-17``: the ECO stage (``make flow-eco``, ``flow/eco.tcl`` as in commit 08c9ffb, four
threads) on ``route-17``'s final database and extracted parasitics. Three starts: the first two
ran beside the whole sign-off of ``route-17`` and were ended for memory (a watchdog of the run
stopped the first at 2.1 GB free as detailed routing began; the kernel ended the second during
hold repair, as its OOM score asked). The third ran alone from 22:05 and stopped with an error
in the detailed router's first iteration at 23:26. Nothing of it is signed off.

Changes to the stage
--------------------

Global routing of the touched nets had run on in maze routing on ``route-15`` (run record
Timing ECO stage on the clean route). OpenROAD's global router, started in incremental mode on a
database that already has detailed routes, builds its grid anew (``GlobalRouter::startIncremental``
calls ``initFastRoute`` then, read in its source), and an earlier version of that source counts
every routed net's wires as obstructions when it builds the grid (``findNetsObstructions``; the
installed version's was not read). On that reading the flow's layer adjustments derated a
capacity that was already only the free tracks. The stage now sets
the adjustments to zero and routes the touched nets with ``-infinite_cap``: on ``route-17`` that
took under ten seconds. The stage also buffers the 16 ``scan_out`` ports (sign-off's electrical
check fails ``port_buffers`` on them) and repairs setup by sizing only.

The stage's own view
--------------------

.. code-block:: text

   worst slack max -50.9
   worst slack min -44.9
   tns max -697.0
   tns min -3619.7
   eco: scan_out[0] buffered at (0.24, 31.404)
   [INFO RSZ-0034] Found 231 slew violations.
   [INFO RSZ-0039] Resized 29 instances.
   [INFO RSZ-0038] Inserted 208 buffers in 216 nets.
   [INFO RSZ-0094] Found 36 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -22.685 |   -16532.6 |     -320.8 |     36 | u_decode_path\/g_lane\[1\].u_lane\/r_row3\[21\]$_DFF_P_/D
       final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.777 |   -16459.8 |        0.0 |      0 | u_decode_path\/g_lane\[1\].u_lane\/r_row3\[21\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   worst slack max 0.8
   [INFO RSZ-0046] Found 1430 endpoints with hold violations.
       final |       0 |    2570 |            0 |    +0.5% |  10.000 |   0.000 | u_decode_path/g_lane[1].u_lane/r_sin[9]$_DFF_P_/D
   eco: 2794 cells added, 31 resized, wiring removed from 2719 of 5513 nets

The starting figures match sign-off's on ``route-17`` (setup -50.7 ps, hold -44.0 ps). Slew and
capacitance repair took setup from -50.9 to -22.7 ps, two resized gates to +0.8 ps, and 2,570
hold buffers brought every endpoint to the 10 ps hold margin. Nets that repair adds or splits
have no wire parasitics in this view (``EST-0027``), so these figures are optimistic until
extraction. Detailed placement moved only the new and resized cells (largest move 20.8 um).

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0184] Done with 710930 vertical wires in 12 frboxes and 515472 horizontal wires in 8 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:06:59, memory = 23117.68 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:23:44, memory = 38100.75 (MB).
       Completing 30% with 4287 violations.
       elapsed time = 00:28:19, memory = 39417.38 (MB).
   [ERROR DRT-1231] Pin u_decode_path\/g_lane\[0\].u_lane\/g_slot\[4\].g_column\[1\].g_row\[1\].element\[10\]$_DFF_P_/D does not have access point
       Completing 40% with 4287 violations.
       elapsed time = 00:40:52, memory = 39365.07 (MB).
   Error: eco.tcl, 151 DRT-1231

Every net of the block still carries its guides from the flow's global route, and the router
assigned tracks to all of them (1.2 million wires) and worked through the whole die in its first
iteration, at the pace and memory of a full route (39.4 GB with four threads, against 40.2 GB
with twelve for ``route-17``'s full route). At that pace the first iteration alone would have
taken about 100 minutes. It then stopped on a flop's data pin without an access point, as an
ECO's detailed route on a routed block can; the stage wrote no database, so the error cannot be
traced further from this run.

Diagnosis and next step
-----------------------

An ECO that adds 2,800 cells to this block costs a full detailed route, so it gains nothing over
repairing before detailed routing, where the flow's own stages already work. Repair at global
route was left out of the flow after ``grt-07`` (45 minutes, stopped at -117 ps on an older
netlist); ``route-17`` met setup after the tree. The next step is the global-route stage with its
repair (slew and capacitance, setup, and hold at the flow's margin) on ``cts-17``, judged at
global route before a new full route (run ``grt-17r``, run record of its own).

Not done: detailed routing of the ECO, its final report and GDS, and sign-off on it.
