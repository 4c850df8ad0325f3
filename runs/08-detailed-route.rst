Detailed routing runs out of memory
===================================

Runs ``route-07b`` and ``route-07c`` take the clock-tree database of ``cts-07`` (RTL of commit 6c091e2, flow of
commit cf8f848) through global routing with ``SKIP_INCREMENTAL_REPAIR = 1`` and then into
detailed routing. Global routing matches ``grt-07`` exactly (no overflow, 23.19% of the tracks,
15 minutes). Detailed routing never finished its first iteration. With eight threads the kernel
ended it at 20% of iteration 0:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:51, memory = 20251.01 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:51, memory = 36723.81 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 32484 (openroad.bin) total-vm:39529580kB, anon-rss:38759160kB

The router's memory grows with its progress, about 1.6 GB for each 1% of the block, so the
first iteration alone would need far more than the machine's 48 GB. Two reruns from the same
global route narrowed the cause:

=========================================================  ==================  ================
Rerun                                                      Memory at 10%       Result
=========================================================  ==================  ================
Eight threads, as in the flow                              20.3 GB             killed at 20%
Four threads                                               19.6 GB             stopped at 10%
Eight threads, without ``-output_maze``                    20.2 GB             stopped at 10%
Eight threads, the M1 to M2 rail vias removed              13.3 GB             stopped at 10%
=========================================================  ==================  ================

The thread count and the maze log do not matter. The router's region query holds 6.1 million
V1 shapes, the cuts of the via arrays that join the M1 and M2 rails along every row, against
at most 0.27 million on any other cut layer:

.. code-block:: text

   [INFO DRT-0033] M1 shape region query size = 3860375.
   [INFO DRT-0033] V1 shape region query size = 6106945.
   [INFO DRT-0033] V8 shape region query size = 274008.

A scratch copy of the global-routed database without the M1 to M2 rail vias (2,726 via arrays
removed, 0.39 million V1 shapes left) used 35% less memory at 10%. Run further, its memory went
from 13.2 GB at 10% to 23.3 GB at 20% and only 24.6 GB at 30%, so the growth levels off after
the first fifth of the block. The killed run had other jobs beside it (a second global route and
a CI rehearsal, about 8 GB together), so run ``route-07c`` repeated it with the router alone on
the machine, eight threads, the stock grid. It was killed as well, later in the same iteration:

.. code-block:: text

       Completing 30% with 11305 violations.
       elapsed time = 00:09:29, memory = 38676.25 (MB).
       Completing 60% with 21967 violations.
       elapsed time = 00:25:21, memory = 42724.60 (MB).
       Completing 70% with 21967 violations.
       elapsed time = 00:37:42, memory = 46376.65 (MB).
   Command terminated by signal 9

With the stock rail vias the block needs more than the machine's 48 GB to finish the router's
first iteration, so the rail cuts must go down before the next full route. That copy is not
a valid layout and was only a measurement. The next run needs a grid with fewer rail cuts (a cut
pitch on the M1 to M2 connection), judged by the router's memory at 30% before it is let run. Nothing after detailed routing (antennas, fill, GDS, sign-off) has run.
