First full detailed route
=========================

Run ``route-12``, commit 825dcff (the flow of 281cb18): the detailed route of ``grt-11d`` with the
router's full 64 iterations, the first route of this block past the first iteration. Twelve
threads, the same global route as ``route-11``. The run was stopped in its seventh iteration,
after 3 hours 56 minutes, once its count fell by less than a fifth an iteration and every
violation left lay in one pin channel, which needs a new floorplan (below). It wrote no
database, so fill, GDS and sign-off did not run on it.

Convergence
-----------

The first iteration repeated the trial route's count exactly, as a run at a pinned thread count
should. The second and third iterations took about an hour each, and the count then fell by
less than a fifth an iteration:

=========  ===========  ===========  ============
Iteration  Violations   Time (min)   Peak (GB)
=========  ===========  ===========  ============
0          56,669       42.1         40.3
1          11,800       60.8         44.2
2          10,882       47.7         44.2
3          4,408        32.7         44.2
4          3,691        18.9         44.2
5          3,360        14.6         44.2
6          3,063 at 90%  stopped     44.2
=========  ===========  ===========  ============

The router's count by layer after the fifth iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3360.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    169      0     80      0     10      0      5      0
   EOL                  0     88      0    111      0     86      0     34      0      9      0      1
   Metal Spacing        2     85      0    145      0     53      0     27      0      9      0      1
   Recheck              0      5      0      4      0      1      0      0      0      0      0      0
   Short                0    337     42    262      3    201      6     54      1     25      0      3
   eolKeepOut           0    345      0    385      0    561      0    168      0     39      0      3

Where the violations are
------------------------

The router's report after the fifth iteration (``5_route_drc.rpt-5.rpt``) places every one of
the 3,360 markers between x = 200 and 240 um and y = 20 and 80 um, counted in 20 um squares: 2,596
in the square at (200, 40) and 655 in the one at (220, 40). That is the pin channel between the
matrix-store macros ``u_ram_2`` and ``u_ram_3``, from x = 208.9 to 226.9 um. After the first
iteration the trial route's markers lay over the whole logic area, with the same square as their
largest single source (2,876 of the 40,187 listed). The rest of the block had routed clean by the
fifth iteration.

The three matrix-store channels hold, from the final DEF of ``route-11``, whose placement this
run shares (cells between y = 2 and 86 um, fill and taps aside):

=================================  ============  ============  ============
Channel (x, um)                    Cells         Hold buffers  Read flops
=================================  ============  ============  ============
157.5 to 175.5 (``u_ram_0``, 1)    4,170         1,685         251
208.9 to 226.9 (``u_ram_2``, 3)    7,179         3,364         264
260.4 to 278.4 (``u_ram_4``, 5)    1,302         508           253
=================================  ============  ============  ============

Of the 1,149 hold-buffer chains that start in the middle channel, 212 start at the alignment's
``aligned_rows`` flops and the rest at logic gates. Those ending at a named flop end mostly in the
interpolator (``lower_fields``, ``window_2_q``) and at the alignment's ``reference`` flops: the
placer fills the middle channel with logic of the alignment and the interpolator that only
passes through it, together with those paths' hold buffers, and the macro pins then lose the
tracks that they need.

Fix
---

Commit 51f8ddc widened the five pin channels from 18 to 24 um (a row of
10 x 16.72 + 5 x 24 = 287 um of the core's 328.6) and capped the placement density in each
channel below its mouth at 30%, since the wrappers' read flops and hold buffers need about a
tenth of a channel. Commit c470179, made before the marker map was read, padded every cell by
one site on each side for pin access on M2 and raised the density target to 0.66. Together they
failed detailed placement (run record Wider pin channels with capped logic) and are taken back, so the channel is
not yet cleared.

Not done in this run: no final database, GDS, extraction or sign-off check, and no antenna
check after routing.
