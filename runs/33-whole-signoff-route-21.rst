Whole sign-off of route-21
==========================

Run ``signoff-21``: ``make signoff SIGNOFF_RECORD=1`` at commit 8d508dd, which first ran the
detailed route, fill, final report and GDS of ``route-21`` (run record Route-21 to global route,
section Detailed route; the stage stamps of synthesis to global route matched the committed
files, so those stages were not run again), then both power variants side by side, six jobs
each, from 06:37 to 08:07 (shift 85 minutes, func 90), and then the own checks. Each variant
printed its final verdict and wrote its figures to ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN triglav_bfd-func (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN triglav_bfd-shift (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The ``func`` variant's lines, times from its start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  macros       7 of 7 items passed, 145 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  crossings    9 of 9 items passed, 717 s
   PASS  power        4 of 4 items passed, 2092 s
   PASS  parasitics   3 of 3 items passed, 2348 s
   OPEN  electrical   13 of 25 items passed, 2349 s
   OPEN  slack        63 of 69 items passed, 2361 s
   PASS  corners      17 of 17 items passed, 2362 s
   PASS  gatesim      24 of 24 items passed, 2419 s
   PASS  ir           2 of 2 items passed, 2510 s
   PASS  rtl          6 of 6 items passed, 2710 s
   PASS  drc          3 of 3 items passed, 3133 s
   PASS  mutants      2 of 2 items passed, 3242 s
   PASS  exceptions   3 of 3 items passed, 4597 s
   OPEN  clocks       39 of 44 items passed, 4600 s
   PASS  sdc          39 of 39 items passed, 4602 s
   PASS  constrained  33 of 33 items passed, 4604 s
   PASS  routing      5 of 5 items passed, 5090 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 344 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Open items
----------

.. code-block:: text

   setup/func/SS   -0.051663 ns, u_decode_path/g_lane[0].u_lane/next_turn[1]$_SDFF_PP0_/QN to
                   u_decode_path/g_lane[0].u_lane/fetched_column[120]$_DFF_P_/D; 93 of 27896 endpoints miss, by 1.309 ns in all
   setup/bist/SS   the same path; 92 of 27891 endpoints miss, by 1.307 ns in all
   hold/func/FF    -0.000312 ns, rpt_data[21] to u_report_ingest/first_snr_q[21]$_DFFE_PP_/D; 1 of 27878 endpoints miss
   hold/bist/FF    the same endpoint; 1 of 27873
   hold/shift/FF   -0.001964 ns, u_decode_path/g_lane[0].u_lane/m1_row3[7]$_DFF_P_/QN to
                   u_decode_path/g_lane[0].u_lane/r_sin[41]$_DFF_P_/SI; 1 of 26068 endpoints miss
   hold/capture/FF the same endpoint; 1 of 53964
   port_skew/func/SS/core_clk  0.055951 ns (at most 0.05208), u_interpolator/out_valid_q$_SDFFE_PP0P_/CLK at 0.5914, mean 0.5354; 2 of 472 port registers over
   slew/<mode>/TT  62.746 ps (at most 60), u_decode_path/u_align/g_column[3].g_half[1].aligned_rows[40]$_DFF_P_/CLK; 5 of 26068 pins over, every mode
   slew/<mode>/SS  78 pins over; worst hold24286/A 0.4531 ns (at most 0.32), _172277_/B 0.4503 ns; 27 pins at TT and at FF, every mode

Hold is met at TT and SS in every mode, and capture hold, which missed by 25.3 ps on 582
endpoints at FF on ``route-19``, now misses only on the scan input above, which the shift path
also reaches. ``port_buffers`` passes: every ``scan_in`` port has its buffer (``route-19``:
``scan_in[3]`` had none). The worst paths of each mode at SS and FF are in
``timing/route-21.rst`` (written by ``scripts/timing_summary.py`` from the two folders of this
run).

Causes, as read from the reports and the final database:

- **Setup.** The worst path is the one that the trial route showed (run record Trial route of
  route-21 and its timing), 9.6 ps better: a select net of 65 loads behind ``next_turn[1]``
  (0.13 to 0.16 ns of slew through four buffers), then five hold buffers (about 115 ps) ahead of
  ``fetched_column[120]``. Its capture clock comes from the lane's fetch clock gate on phase 2 at
  482 ps, its launch clock from phase 1's register tree at 606 ps, so it loses 124 ps of skew at SS.
  The hold buffers serve capture mode, where launch and capture sit on different scan clocks and
  the flow's constraints ask for 80 ps of hold uncertainty between them (sign-off's 50). The
  global-route view had left the path at +0.1 ps.
- **Hold.** The two endpoints miss by 0.3 and 2.0 ps at FF, within the spread that run record
  Trial route of route-21 and its timing measured between the global-route estimate and the
  extraction.
- **Clock slew.** Five sinks are 0.5 to 2.7 ps over 60 ps at TT. The global-route stage buffered
  every sink over 50 ps on its own parasitics and read none over 60 ps.
- **Port skew.** ``u_interpolator/out_valid_q`` is one of the sinks that the global-route stage
  gave a clock buffer of its own; the buffer's delay moved it 56.0 ps from the mean of the 472
  port registers. The far-sink buffering does not leave port registers out.
- **Signal slew.** The worst pins are loads 40 to 50 um from the ``BUFx2`` that drives them, a
  buffer that placement's repair put in (``place15492`` drives ``hold24286`` and ``_172277_``
  over a net 50 by 19 um across, read in the final database with ``openroad``). The global-route
  stage reports clock-pin slew after its last repairs, but not signal slew, so its view of these
  pins was not read. Only the two worst nets were traced.

Figures
-------

IR drop (static, at the 192 points of ``power.sources``): func 1.00% on VDD and 1.07% on VSS (at
most 2.4%), shift 0.51% and 0.53% (at most 3%). Power at TT: 78.79 mW on the workload run in func,
43.66 mW on the shift run. DRC ran 258 rules; LVS traced the GDS's metal and vias to the cells'
pins (the kit has no LVS deck). The gate-level check ran every bench run on the final netlist
without cell delays, BIST among them, and passed. ``runs/signoff.csv`` now holds this run's
figures in place of those of ``route-19``: cell area 24,812 um2 (24,271 on ``route-19``), setup
-51.7 ps (-5.6), hold -2.0 ps (-25.3), wire length 1.157 m (1.127), power 78.8 mW (77.0) in func
and 43.7 mW (42.1) in shift.

Own checks
----------

``make signoff`` ran the own checks after the two variants:

- layout check: passed. 16 chains of 1,629 to 1,630 flops (26,068 scan flops), 25.0% of them on
  each phase, SLVT 4.2% of the standard cells, hold buffers 6.08% of the cell area (20,633),
  utilization 54.4%, core 328.64 x 218.97 um (1.501:1).
- scan description: failed, as it must on a new database, since ``doc/scan`` still described
  ``route-19``'s chains (1,621 to 1,622 flops). The description was regenerated from this
  database and committed with this run's ``runs/signoff.csv`` (commit 601cbf4). The check then
  failed again on the name of the figures file alone: it reads HEAD's copy of the record from
  ``build/scan``, and the description names the file it read. Commit c58df5f gives the check the
  record's own name, and ``make own-scan_description`` then passed on this database.
- scan shift simulation: passed, 16 chains shifted on the final netlist (Verilator build 27
  minutes, simulation 3 minutes); its self-test failed as it must.
- four-state reset simulation: passed, all 21 control outputs known after reset, and ``reg_irq``
  known with IRQ_ENABLE written (EVENTS 00000000); its self-test failed as it must.

Not done
--------

The timing ECO on this database. Release 1.0 is not cut from it, since closure has not ended.
