Route-23: gate subtrees balanced, scan hold margin cut to 10 ps, setup margin kept by hold repair
==================================================================================================

Run ``route-23`` is the flow of commit 9b8c088 from an empty ``build/`` to global route (``make
flow-grt``, eight threads), then a trial route of that global route (``make flow-final
FLOW_ROUTE_TRIAL=1``, 14 threads), which stops the detailed route after its first iteration, and
sign-off's timing, clock and electrical checks on the trial layout. Its RTL is ``route-22``'s;
only the flow and the flow's constraints changed. A full detailed route and a whole sign-off of
this global route were not run (section Not done).

Changes and the misses they answer
----------------------------------

The whole sign-off of ``route-22`` read setup at -61.1 ps, hold at -3.3 ps at FF, one clock pin
over 60 ps and 93 signal pins over 0.32 ns, each worse than ``route-21``'s listed figure (run
record Whole sign-off of route-22). The causes and the changes:

================================  ============================================  ==========================
Cause on ``route-22``             Change                                        Commit
================================  ============================================  ==========================
The capture clock of the worst    Each clock gate whose registers take their    5cbb805
setup path, behind a decode       clock over 13 ps before their tree's mean at
lane's fetch gate, came 72 ps     SS, in functional mode, gets a chain of
before its launch clock (early    buffers ahead of its clock pin
against late arrival); the worst  (``flow/gate_balance.tcl``)
hold path ran between two gated
subtrees of phase 3
Hold buffers on functional paths  The tree and global-route stages add 10 ps    17f2575
between stripes, asked for by     (the 5th percentile of the estimate's error
the flow's 30 ps of extra hold    in capture on ``route-21``) to sign-off's
uncertainty between scan clocks   50 ps, in place of 30 ps
(design review case 31)
Seven hold buffers (about 180     Repairs keep 20 ps of setup slack, and hold   4856b56
ps) on a path that the            repair puts no buffer where the driver
global-route view left at +0.7    would keep less
ps of setup
Hold buffers hung on scan flop    A slew and capacitance repair with the        8c92bbd, 9b8c088
outputs, with no slew repair or   flow's margins after each hold repair at
report after the last hold        global route, and once more after the
repair                            repairs' cells are legalized and routed
One clock pin at 64.5 ps where    Clock sinks over 45 ps at TT, from 50 ps,     c8b40b3, 9b8c088
the stage's view read every sink  get their own buffer; macro clock pins are
under 50 ps                       left to their clock gates
================================  ============================================  ==========================

Stages
------

Synthesis and placement reproduce ``route-22``'s (143,639 cell instances; placement met setup at
SS with 72.9 ps to spare at 50.8% utilization), since neither their inputs nor the RTL changed in
what they read.

Tree stage. Before the gate balance, 80 of the 479 clock gates that drive registers lay over 13
ps early against their tree's mean at SS and 153 over 13 ps late, the worst 51.8 ps early and
44.3 ps late. Three rounds put 249 buffers ahead of 210 gates and left 20 early (worst 18.4 ps)
and 38 late (worst 26.9 ps); late subtrees are reported and left. The macro clock pins ended
82.9 to 110.5 ps ahead of their read registers (11 buffers), the tree balance brought the five
trees' means within 12.0 ps, and the port clock moved 60 early ``core_clk`` port registers (6
buffers). The repair after it met setup at SS with 20.5 ps to spare (the 20 ps margin;
``route-22``: -20.5 ps on 24 endpoints), found 8,042 hold endpoints and stopped at -45.5 ps with
a hold TNS of -3.3 ns (``route-22``: -108.9 ps, -26.0 ns), with 10,705 hold buffers in the
stage's database (own count of cells named ``hold*``; RSZ-0032 counts the last pass only, 354).

.. code-block:: text

   gate balance: before, 479 gates, 80 early and 153 late by over 13 ps, worst 51.8 ps early and 44.3 ps late
   gate balance: after, 479 gates, 20 early and 38 late by over 13 ps, worst 18.4 ps early and 26.9 ps late
   gate balance: 210 gates delayed, 249 buffers in all
   tree balance: widest spread of tree means 12.0 ps
   triglav: hold uncertainty between scan clocks 60.0 ps
   [INFO RSZ-0046] Found 8042 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global-route stage, first run (``grt-23a``, commit 8c92bbd, 58 min). The stage routed with no
overflow and its repairs brought hold to the margin with no slew violator, but the far-sink
buffering, at the new 45 ps, also took the clock pin of ``u_matrix_store/u_ram_3`` at 45.3 ps.
A sink's place in that step is its cell's origin, which for a macro is its lower-left corner, so
the buffer stood there, far from the pin, and drove the pin at 141.2 ps; the macro's clock moved
and the stage's final view read setup at -96.6 ps and hold at -19.9 ps, with 21 pins over their
slew limit after the last legalization. The repair after the far-sink buffering had also run
outside an incremental global route, so its new nets were not routed by it. Commit 9b8c088
leaves macro clock pins to their clock gates, runs that repair inside an incremental route, and
reads and repairs slew once more at the end; the stage was run again.

Global-route stage (commit 9b8c088, 55 min at eight threads; ``route-22``: 2 h 18 min). No
overflow, on 20.49% of the tracks and 1,421,400 um of wire (``route-22``: 20.92%, 1,447,964 um).
The first repair found 10 setup and 1,236 hold endpoints and left hold at -30.7 ps, on lane 0
registers between stripes that the setup margin kept free of buffers; the delay-cell repair closed
them (24 endpoints, 35 buffers), and the slew repair after it found 14 pins over and left none.
Before the far clock sinks were buffered, 24 clock pins were over 60 ps at TT, the worst 178.8 ps
on an alignment register; 17 buffers of their own brought every clock pin under 60 ps (worst
45.3 ps, the macro pin left to its gate). The final view: setup +21.0 ps at SS, hold +8.3 ps,
no pin over its slew limit, 12,392 hold buffers (905.2 um2, 3.74% of the standard-cell area;
own count on the stage's database; ``route-22``'s final database: 19,452, 5.75%).

.. code-block:: text

   Total          9677045       1982536           20.49%             0 /  0 /  0
   triglav: after hold repair, 14 pins over their slew limit
   triglav: after slew and hold repair, 0 pins over their slew limit
   clock sinks: grt_repaired, 26569 clock pins, 24 over 60 ps at TT, worst 178.8 ps
   clock sinks: macro pin u_matrix_store/u_ram_3/u_macro/clk, 45.3 ps, left to its clock gate
   clock sinks: grt_final, 26569 clock pins, 0 over 60 ps at TT, worst 45.3 ps
   triglav: grt_final, 0 pins over their slew limit
   worst slack max 21.0
   worst slack min 8.3

Trial route and its timing
--------------------------

Run ``trial-23``: ``make flow-final FLOW_ROUTE_TRIAL=1`` on this global route (14 threads, alone on
the machine; the first iteration took 32 min 34 s with a peak of 40.2 GB and left 46,977 routing
violations, ``trial-21``: 49,752), then ``signoff run signoff/triglav_bfd.toml -j 12 --only
slack,clocks,electrical -D power=func -D flow_variant=base --out build/signoff/trial-23`` on that
layout (44 minutes). The layout has routing violations, whose detours lengthen some nets, so it
is not a candidate for sign-off and its figures are a judgement of the mends, not the block's.

.. code-block:: text

   OPEN  slack        77 of 87 items passed, 1282 s
           fail setup/func/SS: -0.023408 ns (at least 0), u_decode_path/g_lane[0].u_lane/next_turn[0]$_SDFF_PP1_/QN to u_decode_path/g_lane[0].u_lane/fetched_column[19]$_DFF_P_/D; 15 of 27926 endpoints miss, by 0.1373 ns in all
           fail hold/func/FF: -0.000611 ns (at least 0), u_interpolator/lower_fields[290]$_DFF_P_/QN to u_interpolator/x1_round_q[24]$_DFF_P_/D; 2 of 27907 endpoints miss, by 0.000949 ns in all
           fail hold/shift/SS: -0.002356 ns (at least 0), scan_in[5] to u_decode_path/g_lane[0].u_lane/g_slot[2].trig[169]$_DFF_P_/SI; 1 of 26070 endpoints miss
           fail hold/shift/FF: -0.00204 ns (at least 0), scan_in[4] to u_report_buffer/u_ram_1/rdata[11]$_DFF_P_/SI; 1 of 26070 endpoints miss
           fail hold/capture/FF: -0.007909 ns (at least 0), rpt_data[30] to u_report_ingest/fill_wr_data[30]$_DFF_P_/D; 18 of 53996 endpoints miss, by 0.03755 ns in all
           fail hold/scan_enable/FF: -0.007909 ns (at least 0), rpt_data[30] to u_report_ingest/fill_wr_data[30]$_DFF_P_/D; 28 of 80066 endpoints miss, by 0.07469 ns in all
   OPEN  electrical   16 of 31 items passed, 1276 s
           fail slew/func/SS: 13 pins over; worst _189753_/A 0.3346 ns (at most 0.32), _189738_/A 0.3345 ns (at most 0.32)
   FAIL  clocks       58 of 59 items passed, 2660 s
           fail pending/*: nothing fails under the pending row triglav_bfd:clocks: remove the row

The bist mode reads the func figures, and the slew figures are the same in every mode (7 pins
at TT, 16 at FF). Hold at TT is met in every mode, and hold at SS in every mode but shift,
capture and ``scan_enable``, which miss by 2.4 ps on the one ``scan_in[5]`` endpoint. The clocks
check found no clock pin over 60 ps and port skew met, so its only failure is the pending row
that no longer has a miss under it on this layout.

================================  ==============================  ==============================  ==============================
Class                             ``route-21`` (listed)           ``route-22`` (``signoff-22``)   ``trial-23`` (trial layout)
================================  ==============================  ==============================  ==============================
Setup at SS, func and bist        -51.7 ps, 93 endpoints          -61.1 ps, 80                    -23.4 ps, 15 (TNS -0.137 ns)
Hold at FF, func and bist         -0.3 ps, 1                      -3.3 ps, 7                      -0.6 ps, 2
Hold in shift                     -2.0 ps at FF, 1                -0.5 ps at FF, 1                -2.0 ps at FF, 1; -2.4 ps at SS, 1
Hold at FF, capture               -2.0 ps, 1                      -3.3 ps, 8                      -7.9 ps, 18
Clock slew at TT                  5 pins, worst 62.7 ps           1 pin, 64.5 ps                  none over 60 ps
Signal slew at SS                 78 pins, worst 0.4531 ns        93 pins, worst 0.4531 ns        13 pins, worst 0.3346 ns
Port skew                         2 of 472 over                   met                             met
================================  ==============================  ==============================  ==============================

What the reports show:

- **Setup.** The worst path is the one of ``route-22``, with five hold buffers on it where it had
  seven. Its capture clock's early arrival comes 74.5 ps before the launch clock's late arrival
  at SS (495.2 against 569.7 ps), of which 27.0 ps come back as reconvergence credit, but the
  late arrivals of the two clock pins are 568.9 and 569.7 ps: the flow's own timing of the same
  database on its own extraction (an OpenROAD session on ``6_final.odb`` with ``6_final.spef``,
  ``report_checks`` at the slow corner) reads the same path at -23.41 ps. The two clock paths
  part at the phase 2 clock mux, one through the ungated register tree and its six delay
  buffers, the other through the gated tree, its four delay buffers and the lane's fetch gate,
  about 340 ps each, and the constraints' 5% derate, early on one and late on the other, over
  that length is the rest of the gap. The gate balance had nothing to move there: on the tree
  stage's database the fetch gate's registers lie 13.8 ps after their tree's mean. The data path
  spends 429 ps in the select's three buffers (46, 84 and 50 loads), where the global-route view
  had left setup at +21.0 ps.
- **Hold.** The capture and ``scan_enable`` misses at FF are input paths from ``rpt_data`` to
  ``u_report_ingest/fill_wr_data``, timed from scan clock 0 to scan clock 1 with the 50 ps of
  uncertainty between scan clocks; the worst ends on a 11.9 fF net from ``place18413``. The shift
  misses are two ``scan_in`` inputs. The global-route view had left every hold endpoint at +8.3
  ps or more with 60 ps between scan clocks.
- **Signal slew.** 13 pins, worst 0.3346 ns at ``_189753_/A``; the nets were not traced.

Not done
--------

A full detailed route of this global route (about 2 h 35 min at 14 threads on ``route-22``) and
the whole sign-off of both variants after it (about 2.5 hours) do not fit, one after the other,
in the time that remained, so ``route-22`` stays the last layout that finished its whole
sign-off, and the README and ``signoff/pending`` keep its figures. The ``shift`` variant and the
other sign-off checks were not run on the trial layout. The mends are judged on the trial layout
only.
