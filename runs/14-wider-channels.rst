Wider pin channels with capped logic
====================================

Runs ``place-13`` and ``place-13b``, commit 51f8ddc and a soft cap on top of it: the floorplan
that the run record First full detailed route calls for, with the five macro pin channels widened from 18 to 24 um and
the logic in each channel below its mouth capped at 30% density, and every cell padded by one
site on each side at a density target of 0.66 (commit c470179). Synthesis, floorplan and
placement, eight threads, judged by the cells in each channel. Both stopped in detailed
placement, and the changes are taken back.

Cells in the channels
---------------------

Counted from the database of each stage by a short OpenROAD script, not kept in the
repository (standard cells between the macros' facing edges and below their top, fill and taps
aside), with the cell area against the channel's area below the macro top:

==================================  ==========================  ==========================  ==========================
Channel (``route-11`` x, um)        ``place-11``                ``cts-11``                  ``place-13b``, global
==================================  ==========================  ==========================  ==========================
Report buffer, 54.6 to 72.6         2,897 cells, 28%            5,306 cells, 40%            840 cells, 7%
Report buffer, 106.1 to 124.1       3,348 cells, 35%            4,587 cells, 42%            827 cells, 6%
Matrix store, 157.5 to 175.5        2,373 cells, 23%            4,170 cells, 32%            992 cells, 7%
Matrix store, 208.9 to 226.9        3,732 cells, 33%            7,184 cells, 50%            1,161 cells, 9%
Matrix store, 260.4 to 278.4        703 cells, 9%               1,301 cells, 12%            1,166 cells, 8%
==================================  ==========================  ==========================  ==========================

The ``place-13b`` column is the global placement (``3_3_place_gp.odb``) in the 24 um channels,
each shifted by 3 to 15 um from the old one with the wider row.

The tree's hold repair added 3,452 cells to the middle matrix-store channel of ``cts-11`` (3,367
of them hold buffers), which took it from 33% to 50%.

First try: a partial blockage
-----------------------------

In ``place-13`` the cap was a plain partial blockage (``create_blockage -max_density 30``).
Global placement kept it, and left 853 to 1,173 cells in each channel, 6 to 9% of its area.
The detailed placer then stopped:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 3070 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the failed cells that it listed and that the failed database still held, 348 of 379 lay
inside a channel. On the guess that the detailed placer takes a partial blockage as a full one,
``place-13b`` made the cap soft as well. Global placement kept the cap the same way (840 to
1,166 cells a channel), and the detailed placer failed again, on the same 3,070 cells, so the
guess was wrong. The padding, new in both runs, is the other change that the detailed placer
sees, and it was not tried alone. Neither run reached the tree or global route.

The flow keeps the floorplan and placement settings of ``route-11`` until one of these changes
places. Next to try, one at a time: the wider capped channels without padding, then padding
alone, each judged by the channel counts after the tree and by global route.
