First pass to GDS
=================

Run ``final-09`` is ``make flow-final`` from an empty work folder on commit 0215174 (RTL of
commit 6c091e2): synthesis, floorplan and placement with eight threads, the clock trees with
their repair, global route with eight threads, detailed route with twelve threads, fill, the
final database and GDS. Its stages are called ``place-09``, ``cts-09``, ``grt-09`` and
``route-09`` below and in the runs table.

Fewer rail cuts
---------------

Detailed routing ran out of the machine's 48 GB in its first iteration in ``route-07b`` and
``route-07c``, with 6.1 million V1 shapes in the router's region query, nearly all of them the
cuts of the via arrays that join the M1 and M2 rails along every row. Commit 9f3a025 joins the
rails with ``add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54``, one cut every
0.54 um along the rails. The router's region query and its memory in iteration 0:

.. code-block:: text

   route-07c:  [INFO DRT-0033] V1 shape region query size = 6106945.
   route-09:   [INFO DRT-0033] V1 shape region query size = 773497.

======================  ==========================  ==========================
Progress in iteration   ``route-07c`` (8 threads)   ``route-09`` (12 threads)
======================  ==========================  ==========================
10%                     about 20 GB                 14.4 GB
30%                     38.7 GB                     26.0 GB
70%                     46.4 GB, then killed        34.2 GB
100%                    not reached                 37.2 GB, peak 39.6 GB
======================  ==========================  ==========================

The first iteration finished for the first time, in 45 minutes, with the violations that a
first iteration leaves on this block, most of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56557.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2501      0    678      0    334      0     29      0      7      0      1
   Metal Spacing      243   1324      0   3936      0   1172      0    307      0     67      0      1
   Recheck             47   9386      0   6272      0   1612      0    424      0    147      0     15
   Short                0   5260    245   1729     23    899     66    254     17    122      9     16
   eolKeepOut           0  14103      0   2235      0   1737      0    159      0     39      0      3
   [INFO DRT-0267] cpu time = 08:35:43, elapsed time = 00:45:15, memory = 36965.42 (MB), peak = 39564.14 (MB)

The second iteration held 39.4 GB at 10%, so a 24 GB swap file under ``/var/cache`` was
switched on for the rest of the run as a guard against the kernel's out-of-memory kill; the
machine image has no swap of its own, and the file is not part of the flow. None of it was
used. The second iteration worked the violations down, but at the first iteration's pace:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 42389 violations.
       elapsed time = 00:16:05, memory = 40857.90 (MB).
       Completing 60% with 30626 violations.
       elapsed time = 00:33:02, memory = 41831.19 (MB).

At about an hour for each of the early iterations, a full route would not have left time for
fill, GDS and a sign-off run on the same day, so the run was stopped at 60% of its second
iteration. Commit 8d96397 adds a trial route (``make flow-final FLOW_ROUTE_TRIAL=1``), which
stops after the first iteration and skips the antenna repair after it; run ``route-10`` takes
the global route of ``grt-09`` through it.

Port registers on the core clock's mean
---------------------------------------

The port budgets of ``core_clk`` count from the mean clock arrival at its registers, and
sign-off holds each port register within 5% of the period of that mean. In ``cts-08`` the
report-stream input flops were about 90 ps after the mean at FF, on the ungated branch of
phase 1 that the tree builder delays to meet the gated flops. ``flow/port_clock.tcl`` now runs
after the tree is built: it finds the registers on the stream ports' timing paths and feeds
each one that is more than 20 ps late at SS from a copy of its leaf buffer higher up its own
branch, at the net whose arrival plus the leaf's delay lies nearest the mean:

.. code-block:: text

   port clock: core_clk mean arrival 553.3 ps at slow, 24962 registers
   port clock: 478 port registers, 54 late by more than 20 ps, worst offset 48.0 ps
   port clock: 1 buffers added, 54 registers moved

Clock trees and hold
--------------------

The trees match ``cts-08`` (same placement and chain order). At SS the four phase trees
reach their flops at means of 564, 611, 615 and 576 ps, with a spread of 42 to 119 ps within
each; the register-port tree reaches its flops at 224 ps in functional mode and 331 ps from
``scan_clk0`` in test mode. Setup after repair is -29.2 ps on 20 endpoints, all but two on the
alignment's store write enable into the matrix-store ``wd_in`` pins. Hold repair found 8,421
failing endpoints at -193.5 ps, inserted 1,609 buffers and stopped at -87.9 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 8421 endpoints with hold violations.
       final |       0 |    1609 |            0 |    +3.5% | -87.855 | -12692.119 | u_register_port/u_snapshot_receiver/u_req_sync/stage1$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Two path reports on the repaired tree (``4_cts.odb``, placement parasitics) give the two
causes that are left:

- The register-port crossings in capture. In test mode ``scan_clk0`` clocks both the
  register port, through its own short tree, and phase 0, so the path from
  ``u_register_port/snapshot_req_q`` into the core's request synchronizer is a same-clock path
  launched at 320 ps and captured at 607 ps (SS). Six hold buffers bring it to -97.6 ps and no
  further. The register-port tree needs about 250 ps more insertion delay from ``scan_clk0``, or
  these crossings need a capture-mode exception with the flops masked by the test program.
- The spread within a phase tree at FF. The worst functional hold path, -56.2 ps, runs from a
  flop behind a lane's read clock gate, clocked at 368 ps, into the scan input of an ungated flop
  of the same lane, clocked at 498 ps. The ungated flops' branch has six 15 ps delay buffers
  after the clock multiplexer and ends in a leaf buffer that drives two flops 27 um apart and a
  ``CKINVDCx12`` dummy load, 108 ps for that one stage at FF.

Global route
------------

``grt-09`` routes the repaired tree without the global-route repair (``SKIP_INCREMENTAL_REPAIR``,
commit 9f3a025), since that repair ran over 45 minutes in ``grt-07`` and stopped at -117 ps.
Pin access took 8 minutes and routing 22, with 18 of the router's extra iterations before the
overflow was gone:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1516456        548181           36.15%             0 /  0 /  0
   M3             2079904        738069           35.49%             0 /  0 /  0
   M4             1602779        393003           24.52%             0 /  0 /  0
   M5             1694395        278353           16.43%             0 /  0 /  0
   M6             1211747        221918           18.31%             0 /  0 /  0
   M7             1289115         71615            5.56%             0 /  0 /  0
   Total          9394396       2251139           23.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1604589 um
   [INFO ANT-0002] Found 0 net violations.

No timing was read at global route in this run; setup and hold are judged by sign-off on the
routed database.

Trial route, fill and GDS
-------------------------

``route-10`` (commit 8d96397, ``make flow-final FLOW_ROUTE_TRIAL=1``) routes the global route of
``grt-09`` with the router's first iteration only. It repeats ``route-09``'s first iteration
exactly, 56,557 violations in 49 minutes at a peak of 40.1 GB, and the stage took 57 minutes in
all. Fill took under a minute, the flow's final report 8 minutes, and the GDS merge half a
minute; the GDS is 249 MB. The routed picture ``runs/images/route.png`` is drawn from it by
``flow/gds_image.py``.

The violations are the router's, not a layout's that has been cleaned: the 8,640 shorts among
them join nets, and sign-off's LVS traces 3,280 shorts from the GDS, one of them between VDD
and VSS. No timing, power or IR figure of this layout is a figure of a clean route.

Sign-off of the trial route
---------------------------

``make signoff FLOW_ROUTE_TRIAL=1`` ran ``signoff run`` for ``-D power=func`` and
``-D power=shift`` side by side, six jobs each, then the own checks. The checks' lines as the
runs printed them, for the func variant (the shift variant printed the same verdicts):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 63 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 102 s
   OPEN  structure    5 of 6 items passed, 105 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 280 s
   FAIL  equiv        6 of 7 items passed, 321 s
   FAIL  placement    4 of 5 items passed, 642 s
   OPEN  lvs          6 of 7 items passed, 755 s
   FAIL  grid         7 of 8 items passed, 1901 s
   FAIL  rtl          6 of 7 items passed, 2164 s
   FAIL  macros       7 of 8 items passed, 2354 s
   FAIL  gatesim      24 of 25 items passed, 2406 s
   FAIL  crossings    9 of 10 items passed, 2433 s
   FAIL  power        4 of 5 items passed, 3197 s
   FAIL  parasitics   3 of 4 items passed, 3352 s
   OPEN  electrical   0 of 25 items passed, 3354 s
   OPEN  slack        53 of 69 items passed, 3365 s
   FAIL  corners      17 of 18 items passed, 3365 s
   OPEN  drc          3 of 17 items passed, 3461 s
   PASS  mutants      2 of 2 items passed, 3488 s
   FAIL  ir           2 of 3 items passed, 4232 s
   PASS  exceptions   3 of 3 items passed, 5042 s
   OPEN  clocks       37 of 44 items passed, 5044 s
   PASS  sdc          39 of 39 items passed, 5046 s
   PASS  constrained  33 of 33 items passed, 5047 s

Every FAIL above is sign-off's ``nothing fails under the pending row``: the check itself passed,
and the pending list still held its row from before a final layout existed. Those rows
(antenna, equivalence, placement, grid, RTL match, macros, gate-level simulation, crossings,
power, IR, parasitics, corners) are gone from ``signoff/pending``. The structure check was open on six register write-data bits that
no register has; they are now listed under ``[[allow]]`` with that reason, and a run of that
check alone passed. Both runs were stopped after 86 minutes, in the routing check, which
had not printed its line, so neither run reached its verdict or wrote ``runs/signoff.csv``; the
levels, goals, faults and record checks did not run either. The clocks check finds 2 of 472
core_clk port registers 54 ps after the mean arrival against the 52 ps that 5% of the period
allows (``u_interpolator/skid_valid_q``), against about 90 ps before the port clock step, and
221 clock pins over the 60 ps clock slew at TT.

Setup and hold of every mode at SS, TT and FF are in ``runs/timing/route-10.rst``, generated
from the runs' reports by ``scripts/timing_summary.py``, with the worst path of each mode. In
short (ps, failing endpoints):

====================  =====================  ===================  ==================
Mode                  Setup at SS            Hold at SS           Hold at FF
====================  =====================  ===================  ==================
func                  -620.3, 755            +2.1, 0              -26.8, 71
bist                  -620.3, 747            +2.1, 0              -26.8, 70
shift                 +566.0, 0              -28.0, 9             -54.3, 37
capture               +1536.0, 0             -67.1, 98            -56.7, 633
====================  =====================  ===================  ==================

- Setup in func and bist is the store write enable again. The worst path runs from
  ``u_align/store_wr_en`` through five placement buffers with fanouts of 15 to 62 into the
  write-data multiplexers and then through the ``wd_in`` hold buffers, of which three in a row
  drive 36, 65 and 32 fF, far more than their one or two pins. Shorts that the trial route leaves
  join such nets to others, so this figure is not that of a clean route; the path needs a
  register stage next to the matrix store in any case (``grt-07``).
- Hold in func at FF is the report-stream inputs: ``rpt_data[127]`` into its fill register with
  a 0 ps minimum input delay at the mean clock arrival, -26.8 ps on 71 endpoints.
- Hold in capture is the register-port crossing into the core's request synchronizer, -67.1 ps
  at SS, the first cause named under Clock trees and hold; at FF 633 endpoints fail, by at most
  56.7 ps.
- Hold in shift is a shift path inside the matrix store's read registers, -54.3 ps at FF.

Own checks on ``6_final.odb`` and ``6_final.v``:

.. code-block:: text

   PASS  scan chains: 16 chains of 1621 to 1622 flops (0.06%, limit 2%), 0 flops in no chain
   PASS  phase share: scan_clk0 25.0%, scan_clk1 25.0%, scan_clk2 25.0%, scan_clk3 25.0% of 25938 scan flops (limit 26%)
   PASS  SLVT share: 6259 of 167293 standard cells, 3.7% (limit 25%; 8981 taps, 221763 fillers and 10 macros not counted)
   PASS  hold buffers: 18018 instances named hold<N> (18018 BUFx2_ASAP7_75t_L), 1313.5 of 24763.1 um2 standard-cell area, 5.30% (limit 8%)
   PASS  utilization: 54.3% of 71963 um2 in cells, taps and macros (target 53 +- 3); cells 24763, macros 14045, taps 262, fillers 30441 um2; 53.9% without taps
   PASS  outline: core 328.64 x 218.97 um, 1.501:1 (target 1.5:1 +- 0.05, long side north)
   SCAN: build took 2163 s
   SCAN PASS: 6_final.v, 16 chains
   RESET PASS: 6_final.v, 21 control outputs known after reset
   RESET FAIL: reg_irq, see /work/main/build/gatesim/reset_x/run.log      (with IRQ_ENABLE written)

The scan description in ``doc/scan`` was generated again from ``6_final.odb``; its chains are
those of ``cts-08``.
