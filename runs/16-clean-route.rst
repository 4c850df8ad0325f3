First clean detailed route
==========================

Run ``route-15``, commit f3b0bf1: the full detailed route of ``grt-15``,
whose clock trees are balanced against each other (run record Clock trees balanced against each other), with the router's
limit of 64 iterations, twelve threads, then fill. The router ended with no violation after nine
iterations in 2 hours 37 minutes, and antenna checking after it found none.

Convergence
-----------

Against ``route-12`` (the same placement, with the trees unbalanced and twice the hold buffers
in the middle matrix-store pin channel):

=========  ==================  ==================  ============
Iteration  ``route-12``        ``route-15``        Time (min)
=========  ==================  ==================  ============
0          56,669              49,451              34.7
1          11,800              7,043               50.5
2          10,882              5,354               36.8
3          4,408               221                 21.7
4          3,691               31                  4.4
5          3,360               6                   6.9
6          3,063 at 90%, stop  1                   0.3
7                              1                   0.3
8                              0                   1.2
=========  ==================  ==================  ============

The router's closing lines:

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 26:35:47, elapsed time = 02:36:56, memory = 35913.75 (MB), peak = 42987.52 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Peak memory was 43.0 GB of the machine's 47, so nothing else of size ran beside it. Fill placed
222,142 filler cells.

Diagnosis
---------

The route of ``route-12`` stuck in the middle matrix-store pin channel, where the tree stage's
hold repair had put 3,367 hold buffers into cells that were already 33% of the channel's area.
With the trees balanced the channel holds 1,823 hold buffers and 43% of its area in cells, and
the router cleared it by its fourth iteration. The wider channels of the run record Wider pin channels with capped logic
were not needed.

Net names of the tree-delay buffers
-----------------------------------

The tree stage of f3b0bf1 gave each buffer ahead of a ``clock_mux`` and the net that it drives
one name. Verilog does not allow that, and the first sign-off run on the final database stopped
in its structure and crossings checks, where Yosys reads the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\triglav_tree_delay_phase0_function_0' because a signal with the same
   name was already created

Commit 77eba15 names the nets ``triglav_tree_clk_*``. The flow of that commit was not run again
(a tree stage, global and detailed route take about four hours). Instead the 37 nets of
``route-15`` were renamed the same way in ``6_1_fill.odb`` by a short OpenROAD script, not kept
in the repository (``$net rename`` on every net named ``triglav_tree_delay_*``, failing unless
it found 37), and the flow's final report and GDS merge (``do-6_report do-gds``) were run again
on it. Nothing but the 37 names changed; the sign-off below is of that database.

A later ``make flow-route-image`` on the checkout of 77eba15 saw the tree stage's inputs changed
and began the tree stage again before it was stopped; that removed ``route-15``'s tree-stage
databases (``4_*``) from the work folder. The final database and its GDS were not touched.

Sign-off
--------

Both power variants ran side by side on the renamed database from 12:00, seven jobs each
(``signoff run signoff/triglav_bfd.toml -j 7 --record -D power=func`` and ``power=shift``), not
through ``make signoff``, whose own checks follow the two runs in series. The own checks ran
beside them until the scan shift simulation's Verilator build took the machine to 4 GB of free
memory; it was stopped to keep sign-off alive, and has not run on ``route-15``.

The ``shift`` variant's verdicts, as far as the record was written (times from its start):

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  macros       7 of 7 items passed, 1411 s
   FAIL  lvs          7 of 8 items passed, 2963 s
           fail pending/*: nothing fails under the pending row triglav_bfd:lvs: remove the row
   PASS  crossings    9 of 9 items passed, 3156 s
   PASS  power        4 of 4 items passed, 3312 s
   FAIL  rtl          4 of 6 items passed, 3501 s
           fail registers: 2712 of 25997 registers' next states differ from the RTL
           fail macros: 60 of 1390 macro inputs differ from the RTL
   PASS  parasitics   3 of 3 items passed, 3629 s
   OPEN  electrical   0 of 25 items passed, 3630 s
   OPEN  slack        57 of 69 items passed, 3640 s
   PASS  corners      17 of 17 items passed, 3640 s
   PASS  ir           2 of 2 items passed, 3650 s
   PASS  gatesim      24 of 24 items passed, 3669 s
   FAIL  drc          3 of 4 items passed, 4280 s
           fail pending/*: nothing fails under the pending row triglav_bfd:drc: remove the row
   PASS  mutants      2 of 2 items passed, 4395 s
   FAIL  routing      5 of 6 items passed, 5288 s
           fail pending/*: nothing fails under the pending row triglav_bfd:routing: remove the row
   PASS  exceptions   3 of 3 items passed, 5493 s
   OPEN  clocks       34 of 44 items passed, 5496 s
   PASS  sdc          39 of 39 items passed, 5499 s
   PASS  constrained  33 of 33 items passed, 5501 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s

LVS, DRC and sign-off's routing check pass on the layout (DRC in the 157 of the die's 782 windows
that the deck ran on), so their pending rows are removed. The clocks check stays open: 12 of
472 port registers sit more than 5% of the period from the core clock's mean arrival at SS (worst
58.6 ps), and 218 clock pins exceed the 60 ps clock slew at TT (worst 399 ps). The ``shift``
variant had not printed its final verdict (its faults check and record had not ended) when the
runs were stopped, about 95 minutes in, to land this record, and the ``func`` variant was
stopped with it, so neither run wrote ``runs/signoff.csv``. The slack misses, by mode and corner, are in
``timing/route-15.rst``, written by ``scripts/timing_summary.py`` from this variant's folder:
setup -182.8 ps at SS in func and bist on 86 endpoints, from an unnamed register of the final
netlist into the memory BIST's mismatch registers; hold -32.7 ps at FF in func and bist (77
endpoints) and -104.7 ps at FF in shift (41) and capture (331), shift paths between the
alignment's ``aligned_rows`` flops. The RTL match fails for the first time: it had not run on a
netlist of commit 4c0c13a or later, and 63 registers of the RTL and 261 unnamed registers of the
netlist have no partner, so the differing next states most likely start at registers that
synthesis left unnamed; this is not traced yet. Each open item has its row in
``signoff/pending``.

The ``func`` variant ran behind the ``shift`` one (lock, size, design, structure, placement, grid,
macros, bench, coverage, crossings and equivalence passed, and LVS failed only on the same stale
row, in its first 20 minutes).
