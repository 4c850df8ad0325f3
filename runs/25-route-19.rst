Route of the current commit: route-19 to GDS
=============================================

Run ``route-19``: the flow of commit 7b308b3 (the RTL of commit 19bd56c, which gives the event
toggles the core reset, and the tree stage of commit ee766ec) run by ``make flow-final``.
Synthesis, placement and the tree stage ran first from synthesis, eight threads (run record Clock
slew at global route); this run picked up at the global-route stage from their stamped
databases, eight threads. Detailed routing ran at 14 threads (commit 24cfa46, which changes only
that count): the first ``make`` started it at twelve, and it was stopped within a minute and
started again by ``make flow-final FLOW_ROUTE_THREADS=14``. The stages' inputs are those of commit
7b308b3 and of every later commit up to this record's, so ``make flow-final`` here finds every
stage stamped.

Global route and its repair
---------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1181732        432189           36.57%             0 /  0 /  0
   M3             1733722        624859           36.04%             0 /  0 /  0
   M4             1803737        403667           22.38%             0 /  0 /  0
   M5             1909659        239787           12.56%             0 /  0 /  0
   M6             1569201        235818           15.03%             0 /  0 /  0
   M7             1479789         23335            1.58%             0 /  0 /  0
   Total          9677840       1959655           20.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1405038 um
   [INFO RSZ-0034] Found 168 slew violations.
   [INFO RSZ-0038] Inserted 286 buffers in 158 nets.
   [INFO RSZ-0094] Found 69 endpoints with setup violations.
       final |       0 |       6 |        0 |      0 |     0 |    +0.0% |    1.498 |   -16702.0 |        0.0 |      0 | u_interpolator\/u_clock_gate_out\/u_icg_phase3/ENA
   [INFO RSZ-0046] Found 1996 endpoints with hold violations.
       final |       0 |     789 |            0 |    +0.5% |  10.006 |   0.000 | u_decode_path/g_lane[1].u_lane/g_slot[2].trig[229]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 789 hold buffers.
   Took 3005 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:17:16[h:]min:sec. CPU time: user 11073.75 sys 180.79 (242%). Peak memory: 5690200KB.

No overflow, 20.3% of the tracks used; slew repair, then setup at +1.5 ps and every endpoint at
the 10 ps hold margin on the stage's own view (global-route parasitics, SS and FF loaded
together), no antenna violation; 77 minutes, 50 of them in the timing repair. The hold repair
says it inserted 789 buffers; an own count of the databases (cells named ``hold<N>``) gives
11,801 after the tree stage and 14,614 after global route, 2,813 added, 1,065 um2 or 4.4% of the
24,259 um2 of standard cells. The reason for the difference is in the next section.

The global-route hold repair does not stall
-------------------------------------------

``route-18`` and the first start of ``route-19`` were read as stalled: the repair's progress
table showed the same worst slack for over 1,000 rows. The table's first column is not a pass
count. In OpenROAD's hold repair (``RepairHold::repairHoldPass``, read in a public copy of its
source, commit 9fa361c, not in the installed build), every violating endpoint of a pass is
repaired in turn and the counter rises by one for each; a row is printed every ten endpoints. A
pass works through all endpoints below the margin, the worst first, then the repair looks for
violations again and starts the next pass. The worst slack in the table stays where it is while
the repair works through the other endpoints, which are within the 10 ps margin but not
negative. The total negative slack shows the progress, and the buffer count does too, except that
the same source sets the count to zero whenever it backs out a buffer that cost setup
(``journalRestore``), so the table's count, and the final ``Inserted ... hold buffers`` line,
can fall short of the buffers in the database:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% | -38.844 | -8990.338 | u_matrix_store/u_ram_1/rdata[51]$_DFF_P_/D
        270 |       0 |     783 |            0 |    +0.1% | -25.026 | -3876.943 | u_interpolator/snr_1_q[101]$_DFF_P_/D
       1150 |       0 |    2025 |            0 |    +0.4% | -25.026 |   -49.993 | u_interpolator/snr_1_q[101]$_DFF_P_/D
       1160 |       0 |       6 |            0 |    +0.4% | -25.026 |   -49.993 | u_interpolator/snr_1_q[101]$_DFF_P_/D

The first start of ``route-19`` was stopped at endpoint 1,460 of its first pass of 1,996, about
15 minutes before that pass would have ended. ``route-18``'s repair, read the same way, finished
with every endpoint at the margin (``final ... 10.000``).

Detailed route, fill and GDS
----------------------------

The router, 14 threads, ended with no violation after eight iterations (``5_2_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47183.
   [INFO DRT-0199]   Number of violations = 6070.
   [INFO DRT-0199]   Number of violations = 4254.
   [INFO DRT-0199]   Number of violations = 199.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 33:30:25, elapsed time = 02:40:52, memory = 37012.39 (MB), peak = 42792.62 (MB)
   Elapsed time: 2:49:05[h:]min:sec. CPU time: user 124133.51 sys 2041.93 (1243%). Peak memory: 43819648KB.
   [INFO ANT-0002] Found 0 net violations.

Against ``route-17`` (twelve threads, 46,643 violations at first, 2 hours 57 minutes in the
router, peak 40.2 GB): the first two iterations took about as long (37:22 and 53:47 against 38:39
and 54:54), so the two more threads gained little there; the router took 2 hours 41 minutes, and
its peak rose to 42.8 GB (43.8 GB for the stage), which leaves about 4 GB of the machine's 47 GB
for anything beside it. Fill, the final report and the GDS followed in the same ``make
flow-final``, which ended at 13:19 after starting the global-route stage at 09:03.

Own checks on the final database
--------------------------------

``make scan-description`` then ``make own-checks`` on ``6_final.odb`` and ``6_final.v``:

.. code-block:: text

   PASS  scan chains: 16 chains of 1621 to 1622 flops (0.06%, limit 2%), 0 flops in no chain
   PASS  phase share: scan_clk0 25.0%, scan_clk1 25.0%, scan_clk2 25.0%, scan_clk3 25.0% of 25944 scan flops (limit 26%)
   PASS  SLVT share: 7244 of 161967 standard cells, 4.5% (limit 25%; 8981 taps, 221975 fillers and 10 macros not counted)
   PASS  hold buffers: 14614 instances named hold<N> (14614 BUFx2_ASAP7_75t_L), 1065.4 of 24271.3 um2 standard-cell area, 4.39% (limit 8%)
   PASS  utilization: 53.6% of 71963 um2 in cells, taps and macros (target 53 +- 3); cells 24271, macros 14045, taps 262, fillers 30933 um2; 53.2% without taps
   PASS  outline: core 328.64 x 218.97 um, 1.501:1 (target 1.5:1 +- 0.05, long side north)
   PASS  /work/main/doc/scan/scan_chains.json is up to date
   SCAN PASS: 6_final.v, 16 chains
   RESET PASS: 6_final.v, 21 control outputs known after reset
   RESET: IRQ_ENABLE written with 0x3F, EVENTS reads 00000000
   PASS  four_state_reset_simulation

The scan description generated from this database is the committed one, unchanged. The
four-state reset simulation passes for the first time on a final netlist: with the event toggles
on the core reset (commit 19bd56c), ``reg_irq`` is known once the interrupt enable is written.
Each check's self-test ran and failed its bad inputs as it must.

Sign-off's slack, clocks and electrical checks
----------------------------------------------

``signoff run signoff/triglav_bfd.toml --only slack,clocks,electrical -j 6 -D power=P --out
build/signoff/r19-P`` for ``func`` and ``shift`` side by side, started at 13:20. Both variants
read the same:

.. code-block:: text

   OPEN  electrical   20 of 25 items passed, 1244 s
   OPEN  slack        61 of 69 items passed, 1248 s
   fail slew/func/SS: 3 pins over; worst _144317_/A2 0.3222 ns (at most 0.32), _135754_/A 0.3214 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   fail setup/func/SS: -0.005556 ns (at least 0), u_memory_bist/polarity_tag_q[1]$_DFF_P_/QN to u_memory_bist/mismatch_q[0]$_DFF_P_/D; 1 of 27699 endpoints miss, by 0.005556 ns in all
   fail hold/shift/SS: -0.001317 ns (at least 0), scan_in[6] to u_decode_path/g_lane[1].u_lane/g_slot[2].trig[191]$_DFF_P_/SI; 1 of 25944 endpoints miss, by 0.001317 ns in all
   fail hold/shift/TT: -0.001534 ns (at least 0), u_interpolator/mtx_data[248]$_DFF_P_/QN to u_decode_path/g_lane[0].u_lane/g_slot[0].g_column[1].g_row[3].element[18]$_DFF_P_/SI; 1 of 25944 endpoints miss, by 0.001534 ns in all
   fail hold/shift/FF: -0.009543 ns (at least 0), u_interpolator/mtx_data[248]$_DFF_P_/QN to u_decode_path/g_lane[0].u_lane/g_slot[0].g_column[1].g_row[3].element[18]$_DFF_P_/SI; 1 of 25944 endpoints miss, by 0.009543 ns in all
   fail hold/capture/SS: -0.019979 ns (at least 0), u_matrix_store/u_ram_1/u_macro/rd_out[127] to u_matrix_store/u_ram_1/rdata[127]$_DFF_P_/D; 488 of 53643 endpoints miss, by 3.844 ns in all
   fail hold/capture/TT: -0.006094 ns (at least 0), u_matrix_store/u_ram_0/u_macro/rd_out[0] to u_matrix_store/u_ram_0/rdata[0]$_DFF_P_/D; 64 of 53643 endpoints miss, by 0.1274 ns in all
   fail hold/capture/FF: -0.025332 ns (at least 0), u_report_buffer/u_ram_1/rdata[118]$_DFF_P_/QN to u_interpolator/snr_0_q[118]$_DFF_P_/D; 582 of 53643 endpoints miss, by 3.456 ns in all

The slew and setup misses repeat in bist (and the slew ones in shift and capture). Against
``route-17`` (run record Whole sign-off of route-17):

- setup -5.6 ps on one endpoint against -50.7 ps on 46 (0.69 ns); the path is the same memory
  BIST polarity tag into its mismatch registers;
- hold in capture at FF -25.3 ps on 582 endpoints (3.46 ns) against -44.0 ps on 334 (3.55 ns);
  at SS -20.0 ps on 488 against -11.4 ps on 23, now led by the macros' read data into their
  read-data registers, a path through the macros' typical-only timing view;
- hold in shift -9.5 ps at FF on one endpoint against -9.2 ps on 15;
- 3 slew pins over the limit at SS, worst 0.3222 ns, against 229, worst 0.47 ns; none at TT or
  FF against 55 and 65;
- the 16 ``scan_out`` ports pass ``port_buffers``; ``scan_in[3]`` fails it. The RTL leaves the
  ``scan_in`` ports unread, so the flow's port buffering finds no load on them, and scan
  stitching joins each ``scan_in`` port straight to its chain's first flop (read in the placed
  database: ``scan_in[3]`` drives ``u_decode_path/g_lane[1].u_lane/m1_product[625]``'s SI pin
  alone). The other 15 pass because hold repair put a buffer at their port (``scan_in[2]`` drives
  ``hold30449`` after the tree stage); ``scan_in[3]`` got none. Stitching should buffer the
  ``scan_in`` ports as it buffers the ``scan_out`` ports since commit c33dd4e.

The global-route stage had left every endpoint at its 10 ps hold margin on its own view, with SS
and FF loaded together. Sign-off reads capture-mode hold at FF at least 35 ps worse than that
on its worst endpoint (12.6 ps on ``route-17``); the worst capture path, a ``scan_clk0`` register into a ``scan_clk1``
register under the 50 ps inter-clock hold uncertainty of the capture constraints, is of the same
family as the endpoint that the repair fixed last (``u_interpolator/snr_1_q[101]``). Why the two
views differ by that much has not been traced. The worst paths of each mode and corner are in
``runs/timing/route-19.rst`` (generated by ``scripts/timing_summary.py`` from the two output
folders).

The clocks check ended after 50 minutes, the same in both variants:

.. code-block:: text

   OPEN  clocks       40 of 44 items passed, 3006 s
   fail slew/func/TT: 140.47 ps (at most 60), u_interpolator/snr_1_q[101]$_DFF_P_/CLK; 17 of 25944 pins over
   SIGNOFF PARTIAL triglav_bfd-shift (not signed off): 0 passed; open: slack, clocks, electrical; not run: lock, design, ...

The same slew miss repeats in bist, shift and capture. Port skew passes (on ``route-17`` 14 port
registers sat up to 53.7 ps from the mean arrival at SS, against 52.1 ps), and 17 clock pins are
over 60 ps at TT against 90 (worst 140.5 against 144.6 ps). The worst pin is the clock pin of
``u_interpolator/snr_1_q[101]``, the register whose hold the global-route repair fixed last.
Its leaf net, read in ``6_final.odb``:

.. code-block:: text

   inst u_interpolator\/snr_1_q\[101\]$_DFF_P_ at 67.5 46.44
   net clknet_3_4_0_u_interpolator\/g_snr\[1\].u_clock_gate\/gated_clk_phase1
     load u_interpolator\/snr_1_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 109.728 44.28
     ... eight more loads at x 108.2 to 111.9 um, y 43.5 to 46.2 um
     load u_interpolator\/snr_1_q\[101\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67.5 46.44
     driver clkbuf_3_4_0_u_interpolator\/g_snr\[1\].u_clock_gate\/gated_clk_phase1 BUFx8_ASAP7_75t_L 111.834 43.74

Nine of the ten loads sit within 4 um of the driver; the tenth, this register, sits 42 um to the
west, so its branch is a long signal-layer wire. The tree stage's driver moves (commit ee766ec)
take a driver to its loads' centre and leave such an outlier where it is; a buffer of its own by
the outlier, or a sink cluster that does not take it, is the fix to try. The check names only
the worst pin, so the other 16 are not known from this run.

Not run on this database: the whole sign-off (the other checks of both variants, among them DRC,
LVS, routing, IR and the RTL match) and the ECO stage. ``runs/signoff.csv`` still holds the
figures of ``route-17``'s whole sign-off.

Next steps
----------

- The whole sign-off of this database (``make signoff SIGNOFF_RECORD=1``, about 95 minutes), so
  that every check has run on the current commit's route.
- Scan stitching to put a buffer at each ``scan_in`` port, as at each ``scan_out`` port.
- The ECO stage on this database for the remaining hold, setup and slew misses. Its detailed
  route on ``route-17`` stopped with DRT-1231 on a pin of a net that it had not touched;
  removing that net's wiring too and routing again is the known way past it, not yet tried here.
- In the tree stage, a leaf buffer of its own for a sink that sits far from the rest of its leaf
  net, as ``u_interpolator/snr_1_q[101]`` does; then a count of such sinks over the whole tree.
