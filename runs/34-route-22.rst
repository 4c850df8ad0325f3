Route-22: held groups in STATUS, assertions in test mode, event toggles, scan_enable mode, bump array
======================================================================================================

Run ``route-22`` is the flow of commit a2dd5ac from synthesis (``make flow-grt``, eight threads).
A first start from commit 3c22c9b, from an empty ``build/``, was stopped in global placement
when the ingest handover below was found. Its RTL differs from ``route-21``'s in three places, and sign-off has
two changes that need no new layout but are judged on this one.

Changes and the checks that fail before them
--------------------------------------------

STATUS read idle between two reports while the next one's groups waited in the matrix store ring
or in the interpolator's group window, because OUTPUT_BUSY was the interpolator's phase alone,
which passes through IDLE between reports, and the window's ring slots are released when their
read is granted. OUTPUT_BUSY is now the phase, the window's reserved entries and the ring's
occupancy together. The same kind of gap stood where ingest hands a report to decoding: ingest
disarms in the cycle after the last beat and the bank is full only a cycle later, so for one
``core_clk`` cycle no STATUS bit was high. INGEST_ARMED and DECODE_BUSY now both take that cycle,
so the bits overlap by a cycle, as they must, since each crosses in its own synchronizer and a
bit that rises as another falls can be seen late.

The design assertions were guarded by the reset alone, so entering test mode during traffic,
which clocks the functional logic on the scan clocks, fired the alignment's assertion. A
``check_enable`` that only assertions read turns them off while ``test_mode`` is high and until
the core reset after it has acted.

The core reset cleared the event toggles one ``core_clk`` cycle after it rose, and the register
side took a toggle change as an event unless it already saw CORE_RESET through its own
synchronizer. No constraint held that order, since sign-off bounded every crossing without clock
latency. The toggles are now cleared by the register port reset, synchronized into ``core_clk``
from the register side's reset, so a core reset never changes a toggle. A new assertion checks
that the toggles change only with an event or that reset.

No sign-off mode timed ``scan_enable``, which every mode held by case analysis. The new
``scan_enable`` mode leaves it free with its 2200 ps budget, against the four scan clocks in
phase. The power sources had two offset bump arrays, 24 bumps a rail with VDD and VSS bumps 35.4
um apart; they are now one 50 um array with the rails alternating, 12 bumps a rail.

==========================  ===========================================  ======================================
Change                      Check, and its result before                 After
==========================  ===========================================  ======================================
OUTPUT_BUSY                 bench ``test=registers`` on 61d29fe: fails   passes on 3c22c9b
                            at pair 30 (every seed of 1 to 9 fails)
STATUS handover             bench ``test=registers`` on 57d0828: fails   passes on a2dd5ac
                            within nine single reports (seeds 1 to 10)
Assertions in test mode     bench ``test=shift`` on 61d29fe: the         passes on 3c22c9b
                            ``phase_align`` assertion fires in the
                            shift (every seed of 1 to 12)
Event toggles               the new toggle assertion on the RTL of       passes on 3c22c9b
                            61d29fe: fails in ``test=resets,seed=3``
                            and ``test=bist``
Bump array                  ``gen_power_sources.py --self-test``: the    12 VDD and 12 VSS bumps, 96 and 48
                            old pattern has 77 pairs under the pitch     feed points
``scan_enable`` timing      ``check_mode_inputs.py`` on the              passes; ``test_mode`` alone is
                            configuration of 5185943: fails,             timed in no mode
                            ``scan_enable`` held in every mode
==========================  ===========================================  ======================================

.. code-block:: text

   BENCH FAIL hand-over report 3: STATUS 00000000 at 61912.311 ns, read 6, 13 core cycles after its last beat in, with its output not yet sent, expected INGEST_ARMED, DECODE_BUSY or OUTPUT_BUSY
   BENCH FAIL pair 30, both reports released: STATUS 00000000 15 core cycles after the last beat of report 0, with report 1 not yet sent, expected DECODE_BUSY or OUTPUT_BUSY
   %Error: phase_align.sv:652: Assertion failed in triglav_bfd_tb.dut.u_decode_path.u_align: 'assert' failed.
   fail run/test=resets,seed=3: %Error: register_port.sv:101: Assertion failed in triglav_bfd_tb.dut.u_register_port: 'assert' failed.

The bench passes all twelve runs on a2dd5ac, and ``make formal`` passes its four mutant
equivalence proofs and their four failing self-checks with the register port's new synchronizer.

Stages
------

Synthesis gave 143,639 cell instances (``route-21``: 143,829). The netlist has no register of
the assertion enable or of the toggle assertion's history, which synthesis drops with the
assertions, and it has the new synchronizer ``u_register_port/u_event_reset_sync``. With the
placed database copied in as a final one, sign-off's structure, equiv, crossings and rtl checks
pass on it (the crossings with the new synchronizer listed), and the early sign-off on the placed
database passes its sdc, constrained and exceptions checks in all five modes.

Placement stitched 26,070 scan flops (two more, the new synchronizer), cloned 208 clock gates and
met setup at SS with 72.9 ps to spare (``route-21``: -21.8 ps), at 50.8% utilization. The tree
stage put the ten macro clock pins 81.5 to 109.3 ps ahead of their read registers and missed
setup by 20.5 ps on 24 lane endpoints. Its hold repair found 10,213 endpoints and stopped with
1,681 hold buffers at -108.9 ps, the worst at ``u_report_ingest/fill_wr_data[104]``, an input
register of the report stream, with the hold TNS at -26.0 ns (``route-21``: -85.8 ps with 3,375
buffers).

.. code-block:: text

   [INFO FLW-0940] Placement summary ... triglav_detail_place.rpt: WNS 72.9 ps, utilization 50.8%.
   [INFO RSZ-0046] Found 10213 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1681 hold buffers.
   clock sinks: cts_repair, 26554 clock pins, 24 over 60 ps at TT, worst 84.8 ps

The scan_enable mode, timed on the tree stage's database with placement-estimated wires and
propagated clocks (an own OpenSTA session with ``constraints/scan_enable.sdc``, not sign-off),
meets setup from ``scan_enable`` by 1400.0 ps at SS and 1917.1 ps at FF, the worst at the SE pin
of ``u_report_buffer/format_q[0][397]``, and hold by 38.8 ps at SS and 15.4 ps at FF, the worst
at the SE pin of ``u_decode_path/u_dequantizer/codes[52]``. Extracted figures come from sign-off.

The global-route stage (2 h 18 min at eight threads) routed with no overflow, on 20.92% of the
tracks and 1,447,964 um of wire (``route-21``: 20.62%, 1,432,957 um). Its first repair found 40
setup and 2,311 hold endpoints and took 97 minutes, most of it in the hold repair, and left hold
at -30.8 ps; the delay-cell repair after it found 63 endpoints and left -29.0 ps. Before the far
clock sinks were buffered, 32 clock pins were over 60 ps at TT, the worst at 421.7 ps on two
alignment registers behind ``g_column[2].g_half[0].aligned_clk``; 18 buffers of their own brought
every clock pin under 60 ps (worst 45.9 ps). The last repair found one setup and 38 hold
endpoints and ended with setup +0.7 ps at SS and every hold endpoint at the 10 ps margin, on the
stage's own view.

.. code-block:: text

   Total          9677045       2024478           20.92%             0 /  0 /  0
   [INFO RSZ-0046] Found 2311 endpoints with hold violations.
   clock sinks: grt_repaired, 26569 clock pins, 32 over 60 ps at TT, worst 421.7 ps
   clock sinks: grt_final, 26569 clock pins, 0 over 60 ps at TT, worst 45.9 ps
   worst slack max 0.7
   worst slack min 10.0

Detailed route
--------------

The detailed route (``make flow-final`` from the global-route database, 14 threads, alone on the
machine) ended with no violation after eight iterations, in 2 h 35 min with a peak of 45.9 GB
(``route-21``: eight iterations, 2 h 50 min, 44.8 GB), with 1,172,747 um of wire and 1,732,696
vias, and no antenna violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48788.
   [INFO DRT-0199]   Number of violations = 7458.
   [INFO DRT-0199]   Number of violations = 5164.
   [INFO DRT-0199]   Number of violations = 282.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:35:21[h:]min:sec. CPU time: user 114025.51 sys 1902.01 (1243%). Peak memory: 45915040KB.
