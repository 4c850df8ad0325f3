Clock trees balanced against each other
=======================================

Runs ``cts-15`` and ``grt-15``: the clock-tree stage and global route of the placement of
``place-11`` (synthesis, floorplan and placement inputs unchanged since commit 4c0c13a, so the
databases of ``place-11`` were taken and their stamps written again under the current hashing
rule), with the trees balanced against each other after they are built (``flow/tree_balance.tcl``).
Eight threads.

Cause
-----

After the route of ``route-12`` stopped with every violation left in the middle matrix-store
pin channel, the hold paths behind that channel's 3,364 hold buffers were grouped by launch and
capture clock and by unit, from the tree stage's database before repair (``4_1_cts_tree.odb`` of
``cts-11``, the flow's merged constraints, placement-estimated wires; a short OpenROAD script,
not kept in the repository). Before repair 10,693 endpoints were within 10 ps of a hold miss,
the worst at -212.2 ps and the total -266.2 ns. The largest groups:

=========================================================  =========  ==========  ===========
Launch and capture clock, units                            Endpoints  Worst (ps)  Total (ns)
=========================================================  =========  ==========  ===========
scan_clk2 to scan_clk3, decode path                        1,066      -83.5       -17.6
scan_clk0 to scan_clk0, register port to report ingest     408        -212.2      -78.9
scan_clk1 to scan_clk2, decode path                        281        -80.9       -4.5
scan_clk1 to scan_clk0, decode path                        231        -136.6      -12.5
scan_clk1 to scan_clk0, dequantizer to decode path         197        -141.9      -19.0
=========================================================  =========  ==========  ===========

The tree stage's own report gave the reason. The tree builder balances each tree below its
``clock_mux``, never the trees against each other, and the mean late arrival of each tree's sinks
at SS was:

============  ====================  ====================================
Tree          Functional mode (ps)  Test mode (ps)
============  ====================  ====================================
phase 0       583.9                 578.0
phase 1       651.8                 456.9
phase 2       611.0                 467.5
phase 3       637.5                 494.8
register      203.8 (``reg_clk``)   324.6 (``scan_clk0``)
============  ====================  ====================================

In functional mode the ``core_clk`` branches reached the four muxes at 205.5 to 315.3 ps; in test
mode each scan clock pin reached its mux at 103.5 to 199.7 ps. The register tree, on
``scan_clk0`` in test mode, came 253 ps before phase 0, whose report-ingest flops it feeds.

The test-mode means are taken from the functional ones: OpenSTA passes no clock through a clock
gate whose test enable is held at 1, so in test mode most sinks are untimed, and the tree below
each mux is the same in both modes.

Fix
---

``flow/tree_balance.tcl``, sourced in the tree stage's hook once the trees are built, puts a chain
of ``BUFx4`` buffers ahead of a mux input, which delays that tree in that mode only: the
functional input (A1) to bring the four phase trees to the latest one's mean, and the test
input (B1) to bring all five trees to the latest one's mean. It measures again after each round
of buffers and stops within 13 ps, or after four rounds. The stage's lines:

.. code-block:: text

   tree balance: round 1 added 28 buffers
   tree balance: round 2 added 4 buffers
   tree balance: round 3 added 3 buffers
   tree balance: round 4 added 2 buffers
   tree balance: phase0    function  686.6 ps, test  605.3 ps, 4 and 1 buffers ahead of the mux
   tree balance: phase1    function  677.4 ps, test  624.3 ps, 1 and 6 buffers ahead of the mux
   tree balance: phase2    function  692.1 ps, test  605.2 ps, 3 and 5 buffers ahead of the mux
   tree balance: phase3    function  689.6 ps, test  608.5 ps, 2 and 4 buffers ahead of the mux
   tree balance: register  function  203.8 ps, test  612.3 ps, 0 and 11 buffers ahead of the mux
   tree balance: widest spread of tree means 19.1 ps

The four rounds ended 19.1 ps apart, not within the 13 ps aimed at: a buffer adds about 26 ps, and
the first round's guess overshot phase 0. The spread inside each tree is unchanged (phase 2 late
arrivals 634.7 to 765.4 ps in functional mode).

Figures
-------

From the stage reports and, for the channels and hold buffers, a short OpenROAD count on each
database (standard cells, fill and taps aside; hold buffers by their ``hold`` name prefix):

============================================  =================  =================
Figure                                        ``cts-11``         ``cts-15``
============================================  =================  =================
Hold endpoints failing before repair          7,860              8,010
Hold left after repair, worst (ps, 10 margin)  -116.1             -62.4
Hold left after repair, total (ns)            -0.438             -3.541
Setup WNS after the tree and repair (ps)      -0.4               -0.4
Standard cells after the tree                 174,554            162,408
Standard-cell area after the tree (um2)       25,267             24,382
Hold buffers                                  25,082             12,886
Hold-buffer area, share of cell area          1,829.0 um2, 7.24%  939.4 um2, 3.85%
Utilization after the tree                    55.0%              53.8%
Middle matrix-store channel                   7,184 cells, 50%   5,640 cells, 43%
Its hold buffers                              3,367              1,823
============================================  =================  =================

The other channels, from west to east, hold 3,557 (31%), 3,854 (38%), 3,439 (29%) and 992 (11%)
cells in ``cts-15``. The hold left after repair is on the report stream's input registers
(``u_report_ingest/fill_wr_data``), where repair stopped (``RSZ-0064``); it is judged again on the
routed database.

Global route (``grt-15``) ended with no overflow after 13 extra passes in 15 minutes, 21.5% of the
tracks used (M2 37.7%, M3 36.4%), and antenna repair found no violation:

.. code-block:: text

   Total          9678005       2079955           21.49%             0 /  0 /  0

What the hold repair still pays for
-----------------------------------

The same grouping on a database balanced by an earlier version of the script (before repair)
left a total of -169.6 ns. With the capture constraints' 50 ps of hold uncertainty between
different scan clocks taken out of the flow's constraints for that one query, the total was
-53.7 ns: about two thirds of the hold repair that is left pays for that margin, which the design
review's case 17 asks for in case the test controller pulses more than one scan clock in a capture
cycle. The constraints keep it.
