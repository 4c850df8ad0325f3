Carry-save decode path, synthesis only
======================================

Run ``synth-04``: ``make flow-synth`` (NUM_CORES = 4) on a clean clone of commit 3f7b1e2, and the
sign-off size check on its netlist.

The alignment and the lanes form their products as partial-product rows reduced in carry-save
form, with one carry-propagate add per sum. The CORDIC takes one iteration a stage, and the
alignment correlates and derotates two rows a cycle, since a group brings at most four columns
in 18 cycles. The alignment loop grows from 12 to 17 cycles. The lanes write their working
matrix through one clock gate per element instead of a data multiplexer.

.. code-block:: text

   144026  3.4E+04 cells
   figures: synth_cells=1.4402e+05
   (size check: nothing fails under the former pending row)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Synthesized cells
     - Buffers and ties
   * - ``place-03``
     - 11351ad
     - 165,868
     - 10,750
   * - ``synth-04``
     - 3f7b1e2
     - 144,026
     - 8,926

The decode path alone, in a run of its own with plain flops, placed with +21 ps of worst slack
at SS after detailed placement, against -194 ps before. This commit has not been placed as a
whole block, so the placed figure of the README is still that of ``place-03``. The bench passes
all twelve runs at 18 cycles per group, and the mutant check passes on this commit.

The plan's Throughput and Recurrences sections still give the 12-cycle alignment loop. With 17
cycles, reports with Nc below 4 run at 17 cycles per group, and ``LANES`` = 3 would be limited to
17 instead of 12.
