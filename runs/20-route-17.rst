Route of the frozen RTL's fixes
===============================

Run ``route-17`` (with ``cts-17`` and ``grt-17``): the flow of commit e21099f run by
``make flow-final`` from synthesis to GDS in an empty folder, eight threads and twelve for detailed
routing, with no hand edit. Against ``route-15`` it brings the store write enable kept (commit
dc41b24), the CORDIC steps' adders as modules (e21099f), slew and capacitance repaired with a 20%
margin at placement and again after the tree (9460d10), and the tree-delay nets named apart from
their cells (77eba15). Placement is run ``place-17`` (run record CORDIC steps' adders kept whole).

Clock trees and repair
----------------------

The trees are balanced against each other as in ``cts-15``:

.. code-block:: text

   tree balance: phase0    function  612.9 ps, test  569.7 ps, 2 and 1 buffers ahead of the mux
   tree balance: phase1    function  618.6 ps, test  566.1 ps, 0 and 4 buffers ahead of the mux
   tree balance: phase2    function  613.0 ps, test  568.7 ps, 0 and 4 buffers ahead of the mux
   tree balance: phase3    function  621.6 ps, test  586.0 ps, 1 and 2 buffers ahead of the mux
   tree balance: register  function  208.0 ps, test  578.5 ps, 0 and 10 buffers ahead of the mux
   tree balance: widest spread of tree means 20.0 ps
   port clock: 478 port registers, 0 late by more than 20 ps, worst offset 51.4 ps

The new slew repair after the tree, then setup and hold:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 16 nets.
   [INFO RSZ-0094] Found 28 endpoints with setup violations.
       final |       1 |       9 |        6 |      0 |     2 |    +0.0% |    0.260 |   -16603.1 |        0.0 |      0 | u_interpolator\/u_clock_gate_out\/u_icg_phase3/ENA
   [INFO RSZ-0046] Found 6534 endpoints with hold violations.
        7390 |       1 |     252 |            0 |    +2.0% | -29.871 | -1442.530 | u_report_ingest/fill_wr_data[95]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After repair (``triglav_cts_repair.rpt``): 157,691 standard cells, 24,013.0 um2, utilization
53.2%, SLVT 4.4% of cells, setup WNS +0.1 ps at SS. Against ``cts-15``: 4,717 fewer cells,
hold left at -29.9 ps and -1.44 ns against -62.4 ps and -3.54 ns, still on the report stream's
input registers.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1181705        437998           37.06%             0 /  0 /  0
   M3             1733722        613703           35.40%             0 /  0 /  0
   M4             1803737        425232           23.58%             0 /  0 /  0
   M5             1909659        232701           12.19%             0 /  0 /  0
   M6             1569201        251577           16.03%             0 /  0 /  0
   M7             1479789         23132            1.56%             0 /  0 /  0
   Total          9677813       1984343           20.50%             0 /  0 /  0

No overflow, 20.5% of the tracks used (21.5% in ``grt-15``), 12 minutes.

Detailed route
--------------

The router, twelve threads, ended with no violation after eight iterations (``5_2_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46643.
   [INFO DRT-0199]   Number of violations = 6398.
   [INFO DRT-0199]   Number of violations = 4377.
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 31:32:21, elapsed time = 02:56:41, memory = 34305.82 (MB), peak = 40213.52 (MB)
   Elapsed time: 3:04:54[h:]min:sec. CPU time: user 116370.87 sys 1940.77 (1066%). Peak memory: 41178644KB.

Against ``route-15`` (49,451 / 7,043 / 5,354 / 221 / 31 / 6 / 1 / 1 / 0 over nine iterations,
2 hours 37 minutes) it started lower and took 20 minutes longer: each of the first four
iterations ran 2 to 5 minutes longer (38:39, 54:54, 38:54 and 26:19 against 34:44, 50:32,
36:45 and 21:44), and the step after the last iteration 6 minutes longer. The peak was 40.2 GB
inside the router (41.2 GB for the stage), against 43.0 GB.

Final database and own checks
-----------------------------

Fill, the final report and the GDS followed in the same ``make flow-final`` (final report 8
minutes). The own layout check on ``6_final.odb`` (``make own-layout_check``):

.. code-block:: text

   PASS  scan chains: 16 chains of 1621 to 1622 flops (0.06%, limit 2%), 0 flops in no chain
   PASS  phase share: scan_clk0 25.0%, scan_clk1 25.0%, scan_clk2 25.0%, scan_clk3 25.0% of 25944 scan flops (limit 26%)
   PASS  SLVT share: 6906 of 157691 standard cells, 4.4% (limit 25%; 8981 taps, 223053 fillers and 10 macros not counted)
   PASS  hold buffers: 10075 instances named hold<N> (10074 BUFx2_ASAP7_75t_L, 1 BUFx8_ASAP7_75t_L), 734.6 of 24013.0 um2 standard-cell area, 3.06% (limit 8%)
   PASS  utilization: 53.2% of 71963 um2 in cells, taps and macros (target 53 +- 3); cells 24013, macros 14045, taps 262, fillers 31191 um2; 52.9% without taps
   PASS  outline: core 328.64 x 218.97 um, 1.501:1 (target 1.5:1 +- 0.05, long side north)
   8 passed, 0 failed

The scan description (``doc/scan/``) was generated again from this database: one chain is a flop
longer and non-inverting, 25,944 scan flops in all. The four-state reset simulation
(``make own-four_state_reset_simulation``) again leaves ``reg_irq`` unknown once the interrupt
enable is written, with all 21 control outputs known after reset:

.. code-block:: text

   RESET PASS: 6_final.v, 21 control outputs known after reset
   RESET: IRQ_ENABLE written with 0x3F, EVENTS reads 000000XX
   RESET FAIL: reg_irq, see /work/main/build/gatesim/reset_x/run.log

The scan shift simulation (``make own-scan_shift_simulation``) was started beside the
description's generation and read the description of ``route-15`` before the new one was
written; it failed chain 1, the one chain whose length and polarity changed, and passed the other
15. It has not been run again:

.. code-block:: text

   CHAIN 1 FAIL: phase 0, length 1621, inverting, 1688 bits checked, 840 mismatches, 0 unknown, first at shift 1620
   SCAN: build took 1577 s

Sign-off's slack and electrical checks alone (``signoff run ... --only slack,electrical -j 8
-D power=shift``, 25 minutes):

.. code-block:: text

   OPEN  slack        61 of 69 items passed, 1493 s
   fail setup/func/SS: -0.050713 ns (at least 0), u_memory_bist/polarity_tag_q[1]$_DFF_P_/QN to u_memory_bist/mismatch_q[6]$_DFF_P_/D; 46 of 27756 endpoints miss, by 0.6872 ns in all
   fail hold/capture/FF: -0.044017 ns (at least 0), u_interpolator/x1_round_q[4]$_DFF_P_/QN to u_interpolator/tone_value[48]$_DFF_P_/D; 334 of 53700 endpoints miss, by 3.551 ns in all
   fail hold/shift/FF: -0.009235 ns (at least 0), u_matrix_store/wdata_select_q[5]$_DFF_P_/QN to u_decode_path/u_align/g_column[3].g_half[0].aligned_rows[27]$_DFF_P_/SI; 15 of 25944 endpoints miss
   OPEN  electrical   12 of 25 items passed, 1489 s
   fail slew/func/SS: 229 pins over; worst _144404_/A2 0.4725 ns (at most 0.32)

Hold in func and bist and capacitance pass on every corner. Against ``route-15``: setup -50.7
against -182.8 ps, 229 slew pins against 1,406 at SS, and no capacitance miss against 7.

Not done on this database: the whole sign-off of both power variants, the scan shift simulation with its own description, and the ECO stage.
