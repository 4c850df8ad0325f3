ECO routing on route-19
=======================

This record reads the logs of run ``eco-19`` (run record Timing ECO on route-19) again, to find
why its detailed route worked through the whole die. No new run was made.

What the ECO changed
--------------------

The repair session kept every placed cell of ``route-19`` LOCKED through detailed placement, so
only its own cells moved. It added 2,817 cells (11 clock buffers, one ``scan_in`` buffer and
the rest setup and hold repair) and resized 3, and it removed the wiring of every net whose pins
it changed, 2,739 of the 5,556 nets that it touched.

.. code-block:: text

   total displacement       5768.2 u
   max displacement           21.4 u
   eco: 2817 cells added, 3 resized, wiring removed from 2739 of 5556 nets

The new cells were legalized up to 21.4 um from where repair put them, into rows whose
neighbours kept their places and their wires.

What the router did
-------------------

The detailed route read 1,599,661 guides and started with pin access over all 173,775
instances (5 minutes). Its first iteration then ran every worker of the die, as each iteration
does, and found the new cells' pins and the removed nets' guides crossing the wiring that stayed:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 13999 violations.
       elapsed time = 00:26:38, memory = 37903.46 (MB).
   [INFO DRT-0199]   Number of violations = 14723.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 6854.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_decode_path\/g_lane\[1\].u_lane\/g_slot\[0\].trig\[276\]$_DFF_P_/SI does not have access point

Each iteration took 26 minutes at 14 threads and peaked near 41 GB, the cost of an iteration of
the full route. The router works by region, not by net, so the log cannot show it routing only
the touched nets: it names no net list, and every iteration reports all of the die. The three
stops named scan flops' SI and SE pins whose access points the neighbouring new cells had
covered.

Fix
---

An ECO of thousands of cells on this block costs a full detailed route and risks a stop in any
iteration, so the fixes that ``eco-19`` made go into the flow ahead of the route: the
``scan_in`` buffers at scan stitching (commit f115ac8), the far-sink clock buffers at global
route on the calibrated estimate, and hold at TT in every repair. The ECO stage stays for a
change of a few cells, where fewer regions hold violations after the first iteration. The
Triglav-BFD plan says so in its section Timing closure.

Not done: an ECO on a database routed with these fixes, and a count of the regions that its
first iteration finds clean.
