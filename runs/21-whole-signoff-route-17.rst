Whole sign-off of route-17
==========================

Run ``signoff-17``: ``make signoff SIGNOFF_RECORD=1`` at commit f256d65 on the final database
of ``route-17`` (the flow of commit e21099f; the stage inputs had not changed since, so no stage
ran again). Both power variants ran side by side, six jobs each, from 20:35 to 22:03 (88
minutes), and each printed its final verdict and wrote its figures to ``runs/signoff.csv``. The
own checks followed them in series. A timing ECO trial ran beside the two variants for part of
the time (run record Timing ECO on route-17); it changed no file that they read.

Verdicts
--------

Both variants end with the same verdict:

.. code-block:: text

   SIGNOFF FAIL triglav_bfd-func (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL triglav_bfd-shift (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The ``func`` variant's lines, times from its start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  macros       7 of 7 items passed, 800 s
   PASS  crossings    9 of 9 items passed, 1231 s
   PASS  power        4 of 4 items passed, 1981 s
   PASS  ir           2 of 2 items passed, 2374 s
   OPEN  electrical   12 of 25 items passed, 2410 s
   PASS  parasitics   3 of 3 items passed, 2418 s
   PASS  corners      17 of 17 items passed, 2433 s
   OPEN  slack        61 of 69 items passed, 2435 s
   PASS  gatesim      24 of 24 items passed, 2458 s
   FAIL  rtl          6 of 7 items passed, 2656 s
           fail pending/*: nothing fails under the pending row triglav_bfd:rtl: remove the row
   PASS  drc          3 of 3 items passed, 3319 s
   PASS  mutants      2 of 2 items passed, 3478 s
   PASS  exceptions   3 of 3 items passed, 4465 s
   OPEN  clocks       38 of 44 items passed, 4468 s
   PASS  sdc          39 of 39 items passed, 4472 s
   PASS  constrained  33 of 33 items passed, 4473 s
   PASS  routing      5 of 5 items passed, 4864 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 267 s

RTL match
---------

The RTL match's only failing item is its pending row: the final netlist of ``route-17`` matches
the RTL (registers and macro inputs, with ``scan_enable`` and ``test_mode`` at 0), as the
synthesized netlists of commits dc41b24 and e21099f did (run record RTL match: the store write
enable merged away). The row ``triglav_bfd:rtl`` is removed, so the check passes on the next
run.

Open items
----------

Slack, by mode and corner, is in ``timing/route-17.rst`` (written by ``scripts/timing_summary.py``
from both folders, which agree): setup -50.7 ps at SS in func and bist (46 endpoints, the memory
BIST's polarity tag into its mismatch registers through an XOR2x2 at 0.14 ns input slew and an
OR5x1 driving 21 fF); hold met in func and bist (+0.2 ps at FF), and missed in capture (-44.0 ps
at FF on 334 endpoints, -25.5 ps at TT, -11.4 ps at SS; the interpolator's rounding registers
into its tone registers) and in shift (-9.2 ps at FF on 15 endpoints, -11.4 ps at SS on 4, from
``scan_in[8]`` and between the alignment's scan flops).

Electrical: 229 pins over the 0.32 ns slew limit at SS (worst 0.47 ns), 55 at TT and 65 at FF, in
every mode, and no capacitance miss. The item ``port_buffers`` fails as well: the 16
``scan_out`` ports meet logic with no buffer between, since scan stitching joins each chain's
last gate to its port after the flow has buffered the ports. On ``route-15`` this item failed
too; its record and pending row did not name it.

Clocks: 14 of 472 ``core_clk`` port registers at SS sit more than 52.1 ps from the mean arrival
(worst ``u_interpolator/mtx_snr[10]`` at 53.7 ps, 0.4808 ns against a mean of 0.5345 ns; none at
TT or FF); 90 clock pins exceed the 60 ps clock slew at TT, worst 144.6 ps at an alignment
``aligned_rows`` register (218 pins and 399 ps on ``route-15``).

Figures
-------

IR drop (static, at the 192 points of ``power.sources``): func 0.93% on VDD and 1.30% on VSS (at
most 2.4%), shift 0.57% and 0.55% (at most 3%). Power at TT: 78.78 mW on the workload run in
func, 43.19 mW on the shift run. DRC ran in the 157 of the die's 782 windows that the deck drew;
LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck). The gate-level
check ran every bench run on the final netlist without cell delays, BIST among them, and passed.
``runs/signoff.csv`` now holds this run's figures in place of those of ``route-10``: cell area
24,013 um2 (24,763 on ``route-10``), setup -50.7 ps (-620.3), hold -44.0 ps (-67.1), wire length
1.137 m (1.298), power 78.8 mW (80.2).

Own checks
----------

``make signoff`` ran the own checks after the two variants, from 22:03 to 22:10:

.. code-block:: text

   PASS  layout_check
   PASS  scan_description
   SCAN PASS: 6_final.v, 16 chains
   SCAN SELF-TEST PASS: the corrupted chains 5 and 10 failed, the others passed
   PASS  scan_shift_simulation
   RESET FAIL: reg_irq, see /work/main/build/gatesim/reset_x/run.log
   OPEN  four_state_reset_simulation (listed in signoff/pending)

The layout check gives the figures of run record Route of the frozen RTL's fixes (16 chains of
1,621 to 1,622 flops, 25.0% of the scan flops on each phase, SLVT 4.4%, hold buffers 3.06% of the
cell area, utilization 53.2%, core 1.501:1). The scan shift simulation, this time with
``route-17``'s own chain description, flushed all 16 chains through the final netlist with the
four scan clocks staggered by 625 ps and checked every bit out (168 s of simulation; the Verilator
build of the same netlist and testbench was reused); its pending row is removed. The four-state
reset simulation leaves ``reg_irq`` unknown with the interrupt enable written, as on
``route-15``; its row stays.
