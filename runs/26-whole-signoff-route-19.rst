Whole sign-off of route-19
==========================

Run ``signoff-19``: ``make signoff SIGNOFF_RECORD=1 JOBS=6`` at commit 18a9e5a on the final
database of ``route-19`` (the flow of commit 7b308b3; the stage inputs had not changed since, so
no stage ran again). Both power variants ran side by side, six jobs each, from 15:24 to 16:33
(func 62 minutes, shift 67), and each printed its final verdict and wrote its figures to
``runs/signoff.csv``. For part of that time the repair session of the timing ECO ran beside them
(run record Timing ECO on route-19); it wrote only to its own folder.

The own checks that ``make signoff`` runs after the two variants did not run: the make was
stopped as they began, so that the ECO's detailed route, which needs about 40 GB, could start at
once (the scan shift simulation's Verilator build holds about 16 GB). All four own checks had
passed on this same database in run record Route of the current commit: route-19 to GDS, and
nothing that they read has changed since.

Verdicts
--------

Both variants end with the same verdict, the first that is OPEN rather than FAIL: every check
that fails is on the pending list.

.. code-block:: text

   SIGNOFF OPEN triglav_bfd-func (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN triglav_bfd-shift (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The ``func`` variant's lines, times from its start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  macros       7 of 7 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  crossings    9 of 9 items passed, 1132 s
   PASS  power        4 of 4 items passed, 1468 s
   PASS  parasitics   3 of 3 items passed, 1624 s
   OPEN  electrical   20 of 25 items passed, 1624 s
   OPEN  slack        61 of 69 items passed, 1634 s
   PASS  corners      17 of 17 items passed, 1634 s
   PASS  ir           2 of 2 items passed, 1819 s
   PASS  gatesim      24 of 24 items passed, 2288 s
   PASS  rtl          6 of 6 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2840 s
   PASS  mutants      2 of 2 items passed, 2982 s
   PASS  exceptions   3 of 3 items passed, 3382 s
   OPEN  clocks       40 of 44 items passed, 3382 s
   PASS  sdc          39 of 39 items passed, 3384 s
   PASS  constrained  33 of 33 items passed, 3385 s
   PASS  routing      5 of 5 items passed, 3709 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 222 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The RTL match passes without a pending row: 324 of 324 outputs, 26,037 of 26,037 registers' next
states and 1,390 of 1,390 macro inputs proved equal to the RTL (with ``scan_enable`` and
``test_mode`` at 0).

Open items
----------

The three open checks give the same figures as the ``--only slack,clocks,electrical`` runs of
run record Route of the current commit: route-19 to GDS, in both variants:

.. code-block:: text

   setup/func/SS   -0.005556 ns, u_memory_bist/polarity_tag_q[1]$_DFF_P_/QN to u_memory_bist/mismatch_q[0]$_DFF_P_/D; 1 of 27699 endpoints miss
   hold/shift/FF   -0.009543 ns, u_interpolator/mtx_data[248]$_DFF_P_/QN to
                   u_decode_path/g_lane[0].u_lane/g_slot[0].g_column[1].g_row[3].element[18]$_DFF_P_/SI; 1 of 25944 endpoints miss
   hold/capture/SS -0.019979 ns, u_matrix_store/u_ram_1/u_macro/rd_out[127] to u_matrix_store/u_ram_1/rdata[127]$_DFF_P_/D; 488 of 53643 endpoints miss
   hold/capture/TT -0.006094 ns, u_matrix_store/u_ram_0/u_macro/rd_out[0] to u_matrix_store/u_ram_0/rdata[0]$_DFF_P_/D; 64 of 53643 endpoints miss
   hold/capture/FF -0.025332 ns, u_report_buffer/u_ram_1/rdata[118]$_DFF_P_/QN to u_interpolator/snr_0_q[118]$_DFF_P_/D; 582 of 53643 endpoints miss
   slew/func/TT    140.47 ps (at most 60), u_interpolator/snr_1_q[101]$_DFF_P_/CLK; 17 of 25944 pins over
   slew/func/SS    3 pins over; worst _144317_/A2 0.3222 ns (at most 0.32), _135754_/A 0.3214 ns (at most 0.32)
   port_buffers    1 ports meet logic with no buffer or pad between: scan_in[3]

Shift hold also misses by 1.3 ps at SS and 1.5 ps at TT, one endpoint each; the bist mode has the
func mode's setup miss; the clock and signal slew items fail in every mode. The worst paths of
each mode at SS and FF are in ``timing/route-19.rst`` (written by ``scripts/timing_summary.py``
from the two folders of this run, which agree).

Figures
-------

IR drop (static, at the 192 points of ``power.sources``): func 0.82% on VDD and 1.05% on VSS (at
most 2.4%), shift 0.48% and 0.55% (at most 3%). Power at TT: 77.04 mW on the workload run in
func, 42.05 mW on the shift run. DRC ran in the 157 of the die's 782 windows that the deck drew
(258 rules); LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck). The
gate-level check ran every bench run on the final netlist without cell delays, BIST among them,
and passed. ``runs/signoff.csv`` now holds this run's figures in place of those of ``route-17``:
cell area 24,271 um2 (24,013 on ``route-17``), setup -5.6 ps (-50.7), hold -25.3 ps (-44.0), wire
length 1.127 m (1.137), power 77.0 mW (78.8) in func and 42.1 mW (43.2) in shift.

Not done
--------

The own checks of ``make signoff`` (stopped, as above). The open items go to the timing ECO on
this database.
