Whole sign-off of route-22
==========================

Run ``signoff-22``: ``make flow-final && make signoff SIGNOFF_RECORD=1`` with the tree of commit
191feb9, whose design, constraint and flow files are those of commit a2dd5ac. ``make flow-final``
ran the detailed route, fill, final report and GDS of ``route-22`` (run record Route-22, section
Detailed route; the stage stamps of synthesis to global route matched the committed files, so
those stages were not run again). ``make signoff`` then ran both power variants side by side,
six jobs each, from 06:42 to 07:55 (func 72 minutes, shift 72), and then the own checks, which
ended at 08:17. Each variant wrote its figures to ``runs/signoff.csv`` (commit c1adf24).

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL triglav_bfd-func (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN triglav_bfd-shift (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The ``func`` variant's routing check ended in an error, not a finding: the kernel's out-of-memory
killer stopped the check's ``openroad`` (12.1 GB resident) while the two variants ran side by
side, and the check reported ``openroad exited with -9``. The routing check reads the layout
only, which is the same in both variants, and it passed in ``shift`` (0 violations, 0 shorts, 0
opens of 167,034 signal nets, no net above M7). The ``func`` routing check was run again alone
(``signoff run signoff/triglav_bfd.toml -j 8 --only routing -D power=func -D flow_variant=base
--out build/signoff/func-routing``, run ``signoff-22-routing``):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 635 s
   SIGNOFF PARTIAL triglav_bfd-func (not signed off): 1 passed; not run: lock, design, ...

The two variants ran side by side for ``signoff-21`` too, whose routing checks both passed; on
this database their peaks met. ``make signoff`` now runs the variants one after the other, eight
jobs each. The whole ``func`` variant was then run again alone, in that way and without
``--record`` (``signoff run signoff/triglav_bfd.toml -j 8 -D power=func -D flow_variant=base
--out build/signoff/triglav_bfd-func``), so that its verdict comes from one whole run and its
figures are compared with the record that the first run wrote:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 4090 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN triglav_bfd-func (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

It took 72 minutes (4,303 s) alone at eight jobs, and its timing, clocks and electrical items read
the same figures as the first run (``scripts/timing_summary.py`` on its folder writes the same
``timing/route-22.rst``); the record check found every figure within 2% of the first run's.

The ``func`` variant's lines, times from its start:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  macros       7 of 7 items passed, 512 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  crossings    11 of 11 items passed, 589 s
   PASS  power        4 of 4 items passed, 1581 s
   PASS  rtl          6 of 6 items passed, 2268 s
   PASS  parasitics   3 of 3 items passed, 2379 s
   OPEN  electrical   16 of 31 items passed, 2379 s
   PASS  corners      20 of 20 items passed, 2389 s
   OPEN  slack        80 of 87 items passed, 2390 s
   PASS  gatesim      24 of 24 items passed, 2400 s
   PASS  ir           2 of 2 items passed, 2404 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  mutants      2 of 2 items passed, 2950 s
   ERROR routing      4 of 5 items passed, 3147 s
   PASS  exceptions   3 of 3 items passed, 4322 s
   OPEN  clocks       53 of 58 items passed, 4324 s
   PASS  sdc          48 of 48 items passed, 4326 s
   PASS  constrained  40 of 40 items passed, 4327 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 170 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Each timing check now covers five modes; ``scan_enable`` is new. The crossings check lists 11
crossings (``signoff-21``: 9), the register port's new synchronizer of its reset into
``core_clk`` among them.

Open items
----------

The two variants read the same timing, clocks and electrical figures.

.. code-block:: text

   setup/func/SS   -0.061129 ns, u_decode_path/g_lane[0].u_lane/next_turn[0]$_SDFF_PP1_/QN to
                   u_decode_path/g_lane[0].u_lane/fetched_column[19]$_DFF_P_/D; 80 of 27926 endpoints miss, by 1.214 ns in all
   setup/bist/SS   the same path; 80 of 27921 endpoints miss, by 1.214 ns in all
   hold/func/FF    -0.003267 ns, u_interpolator/lower_fields[290]$_DFF_P_/QN to
                   u_interpolator/x1_round_q[24]$_DFF_P_/D; 7 of 27907 endpoints miss, by 0.007694 ns in all
   hold/bist/FF    the same path; 7 of 27902
   hold/shift/FF   -0.000521 ns, u_decode_path/u_align/reference[15]$_DFF_P_/QN to
                   u_decode_path/u_align/store_nc[0]$_SDFFE_PP0P_/SI; 1 of 26070 endpoints miss
   hold/capture/FF -0.003267 ns, the func path; 8 of 53996 endpoints miss (the seven of func and the shift one)
   hold/scan_enable/FF  the same eight endpoints; 8 of 80066
   slew/<mode>/TT  64.492 ps (at most 60), u_interpolator/snr_1_q[97]$_DFF_P_/CLK; 1 of 26070 pins over, every mode
   slew/<mode>/SS  93 pins over; worst hold27876/A 0.4531 ns (at most 0.32), hold28724/A 0.4469 ns;
                   38 pins at TT and 50 at FF, every mode

Setup is met at TT and FF and hold at TT and SS in every mode. Port skew is met in every mode and
corner (``core_clk`` at SS: 32.3 ps from the mean at most, limit 52.1; ``signoff-21``: 2 of 472
port registers over), and so are capacitance and ``port_buffers``. The worst paths of each mode at
SS and FF are in ``timing/route-22.rst`` (written by ``scripts/timing_summary.py`` from the two
folders of this run).

Causes, as read from the reports and the final netlist:

- **Setup.** 61 of the 80 endpoints are in lane 0 of the decode path, 8 in lane 1, 5 in the
  scheduler, 3 in the alignment and 3 at a matrix store read register. The worst path is of the
  same kind as on ``route-21``: ``next_turn[0]`` drives a select through three buffers of 46, 84
  and 50 loads (0.47 ns from the flop's output to the last buffer's), then seven hold buffers
  (about 180 ps) ahead of ``fetched_column[19]``. Launch and capture are both on phase 2 now,
  and the capture clock, behind the lane's fetch clock gate, arrives 72 ps before the launch clock
  at SS (495.7 against 568.0 ps), of which 27.0 ps come back as reconvergence credit. The
  global-route view had left setup at +0.7 ps.
- **Hold.** The misses are 0.0 to 3.3 ps at FF, within the spread between the global-route
  estimate and the extraction that run record Trial route of route-21 and its timing measured.
  The worst, ``lower_fields[290]`` into ``x1_round_q[24]``, runs between two gated subtrees of
  phase 3 whose capture clock arrives 93 ps after the launch clock at FF; the path carries one
  hold buffer.
- **Clock slew.** One sink is 4.5 ps over 60 ps at TT (``signoff-21``: five, worst 62.7 ps). The
  global-route stage buffered every sink over 50 ps on its own parasitics and read none over 60 ps.
- **Signal slew.** The worst net, ``_023215_``, is the ``QN`` output of a scan flop,
  ``u_decode_path/u_align/g_column[2].g_half[1].aligned_rows[9]`` (an ``SDFHx1``), which drives
  two hold buffers (``hold27876``, ``hold30890``) and the scan input of ``aligned_rows[43]``; of
  the 20 worst pins, 10 are on alignment ``aligned_rows`` flops and their nets. The net's length
  was not read; only the netlist was traced.

The scan_enable mode
--------------------

The new mode times the change of ``scan_enable``, 2200 ps after the scan clocks, against all four
scan clocks, on extracted parasitics. Of its paths, those that start at ``scan_enable`` reach the
``SE`` pin of the 26,070 scan flops and the enables of the ten macro clock gates (26,080 setup
endpoints, 26,070 hold endpoints), and all meet:

==========  ==================================================  ===========================================
Corner      Setup from ``scan_enable`` (worst)                  Hold from ``scan_enable`` (worst)
==========  ==================================================  ===========================================
SS          +1272.3 ps, ``SE`` of a lane 0 ``element[25]``      +106.6 ps, ``SE`` of
                                                                ``u_decode_path/u_dequantizer/codes[52]``
TT          +1608.7 ps, the same pin                            +71.0 ps, the same pin
FF          +1801.5 ps, the same pin                            +53.9 ps, the same pin
==========  ==================================================  ===========================================

The figures were read from the mode's endpoint list in each variant's timing folder
(``timing/scan_enable/<corner>/sta.tsv``), taking the endpoints whose worst path starts at
``scan_enable``; both variants give the same. The mode's own misses are the eight hold endpoints
at FF above, which are register paths of capture, not paths from ``scan_enable``. The tree stage's
preview (run record Route-22) had read +1400.0 ps at SS and +38.8 ps of hold at SS on placement
estimates.

Figures
-------

IR drop (static, at the 96 VDD and 48 VSS feed points of the one 50 um bump array): func 1.77% on
VDD and 1.84% on VSS (at most 2.4%), the worst at ``wire18809`` (263.1, 36.5 um); shift 0.88% and
1.01% (at most 3%). On the earlier pattern of 24 bumps a rail ``signoff-21`` read 1.00% and 1.07%,
0.51% and 0.53%. Power at TT: 78.94 mW on the workload run in func (27.55 mW of it the macros,
an estimate), 40.04 mW on the shift run (``signoff-21``: 78.79 and 43.66 mW). DRC ran 258 rules
in 157 of the die's 782 windows with no violation; LVS traced the GDS's metal and vias to the
cells' pins (the kit has no LVS deck). The gate-level check ran every bench run on the final
netlist without cell delays, BIST among them, and passed. ``runs/signoff.csv`` now holds this
run's figures: cell area 24,725 um2 (24,812 on ``route-21``), setup -61.1 ps (-51.7), hold -3.3 ps
(-2.0), wire length 1.173 m (1.157), 217,646 timed endpoints with the new mode (137,146).

Own checks
----------

``make signoff`` ran the own checks after the two variants:

- layout check: passed. 16 chains of 1,629 to 1,630 flops (26,070 scan flops), 25.0% of them on
  each phase, SLVT 4.0% of the standard cells (6,690 of 166,791), hold buffers 5.75% of the cell
  area (19,452, 1,422.6 of 24,724.6 um2), utilization 54.2% (53.9% without taps), core 328.64 x
  218.97 um (1.501:1).
- scan description: failed, as it must on a new database, since ``doc/scan`` still described
  ``route-21``'s chains. The description was regenerated from this database with this run's
  ``runs/signoff.csv`` (commits c1adf24 and 8cb144f): chains 5 and 13 are now 1,630 flops and
  non-inverting, and the shift charge is 71.5 pC an edge. ``make own-scan_description`` then
  passed.
- scan shift simulation: failed on chains 5 and 13 (845 and 854 mismatches, the first at shift
  1628), since it shifted against the stale description, which gave those chains 1,629 flops and
  an inverting path. With the regenerated description, ``make own-scan_shift_simulation`` on the
  same netlist passed, all 16 chains shifted with their lengths and polarities (simulation 111
  s, the Verilator build reused); its self-test, which corrupts chains 5 and 10, failed on those
  two and passed the others, as it must.
- four-state reset simulation: passed, all 21 control outputs known after reset, and ``reg_irq``
  known with IRQ_ENABLE written (EVENTS 00000000); its self-test failed as it must.

Not done
--------

The timing ECO on this database: an ECO of the size that these misses need costs a full detailed
route here (run record ECO routing on route-19), about 2 h 35 min, and a whole sign-off after it.
Release 1.0 is not cut from this database, since closure has not ended.
