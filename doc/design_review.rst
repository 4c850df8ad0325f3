Triglav-BFD design review
=========================

The plan was reviewed before design work by reading it against the requirements, working concrete
cases through it and recomputing its budgets. A second reading of the plan added cases 15 to 19.
Cases 20 to 23 came from the whole sign-off of ``route-19`` and the runs that traced it, case 31
from the whole sign-off of ``route-21``, and cases 24 to 30 from a review of the plan's Macro clocks section, read against the requirements
and the rest of the plan before the change was built.
Each row gives the failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``test=workload`` and so on), and
sign-off items by their check.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two lanes and back-to-back 4x4 reports, two lanes finish columns in the same cycle,
       and groups reach the alignment 13 cycles apart, inside its 18-cycle loop.
     - serious
     - A one-group retire buffer per lane, and a retire path that releases whole groups in
       admission order, one column per cycle, each only after the alignment has written back
       the same column of the group before.
     - ``test=workload`` and ``test=formats``, every beat against the model; the alignment
       interlock assertion in the RTL.
   * - 2
     - A 4x4 report followed by a 4x1 report sends about ten finished 4x1 groups into the alignment on
       consecutive cycles, each aligned against a stale column.
     - serious
     - The interlock of case 1.
     - ``test=mixed``
   * - 3
     - The kit's scan flop D checks and clock-gate enable checks stay timed in shift, so a path
       between two stripes gets 625 ps and fails by about 0.45 ns.
     - serious
     - The shift constraints disable those check arcs, each with its reason. The flow repairs
       against one merged SDC with ``test_mode`` and ``scan_enable`` free.
     - Sign-off slack in shift and capture at both corners; the scan shift simulation.
   * - 4
     - With ``mtx_ready`` low and ``mtx_valid`` high, a core reset alone leaves the output flops
       behind a closed gate, so the stale beat is taken after the reset.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized reset inside the
       ``clock_gate`` wrapper, and the minimum reset length counts the gate.
     - ``test=resets``
   * - 5
     - A stripe cut at equal flop counts splits a 512-flop slot on one clock gate, so some flops
       are clocked by the wrong phase for their chain.
     - serious
     - A clock gate whose flops fall in two stripes is cloned, one copy per stripe, before
       clock tree synthesis.
     - The floorplan and scan check (phase of every scan flop, share of each phase); the scan
       shift simulation.
   * - 6
     - Each macro counted at 7.6 mW and fed at one point per bump gives about 2.7% of drop
       against 2.4%.
     - serious
     - Each macro is counted at 5 mW in total, each bump is fed where its pad lands on the M9
       straps, and M7 straps join M6 to M8.
     - Sign-off ir in the ``func`` variant.
   * - 7
     - Throughput measured at the matrix-store writes cannot be seen from the ports, and reads
       slightly over 18 for a block that runs at exactly 18.
     - serious
     - ``cycles_per_group`` is measured at the matrix stream from group 64 over a whole number
       of 6 x ``LANES`` groups, leaving out the last group of each report.
     - ``test=workload`` and its goal.
   * - 8
     - Evenly spaced groups do not match the standard's tone sets: tone -3 gets the wrong
       weight, tone +3 is never output, and the output runs past the band edge.
     - moderate
     - The format carries a tone map in segments, and ``mtx_index`` is the tone index.
     - ``test=formats`` with 20, 80 and 160 MHz tone maps.
   * - 9
     - One table read per cycle gives 24 cycles per group for 24 sine and cosine values.
     - moderate
     - One lookup returns both.
     - ``test=workload`` (``cycles_per_group``).
   * - 10
     - A BIST start while a report decodes overwrites the macros; a core reset after a failed
       BIST clears done and fail on one edge; a register reset during START tears the format.
     - moderate
     - BIST start is refused unless the block is empty, BIST select is a core register,
       multi-bit status crosses as a snapshot, and the held format copy has no reset.
     - ``test=registers``, ``test=resets`` and ``test=bist``.
   * - 11
     - A one-beat report leaves its last beat at the port, and every later report is shifted by
       128 bits.
     - moderate
     - Ingest closes at ``rpt_last``, drops a report of the wrong length and discards beats up to
       ``rpt_last``.
     - ``test=errors``
   * - 12
     - A 4x1 report followed by a 4x4 report loses about 190 cycles at the switch, never won
       back at one admission per 18 cycles.
     - moderate
     - Admission is paced by lane time, so smaller formats run ahead. The switch cost is derived
       in the plan.
     - ``test=mixed``
   * - 13
     - The cell area estimate left out adders, CORDIC, tables, control, BIST, tree and repair.
     - moderate
     - The outline follows the first synthesis.
     - The first synthesis and placement records in ``runs/``.
   * - 14
     - Ng = 16 reports write the matrix store at about 23 cycles per group.
     - not a fault
     - Two tones every three cycles bound Ng = 16 at 24 cycles per group, whatever the
       buffering.
     - ``test=formats`` (Ng = 16 reports with ``mtx_ready`` high).
   * - 15
     - A 4x1 report behind a 4x4 report: a finished 4x1 group takes a lane's retire buffer while
       an older 4x4 group in the same lane still works, and the in-order retire path hangs.
     - serious
     - Retire buffers are taken in admission order (the plan, section Throughput, Retirement).
     - ``test=mixed``, every ordered pair of Nc values.
   * - 16
     - Four segments cannot describe a 320 MHz tone map at Ng = 16, which has eight runs of
       feedback tones.
     - serious
     - The format has eight segments.
     - ``test=formats`` with a 320 MHz map.
   * - 17
     - In-phase capture relies on four external clocks arriving within the 8 ps hold uncertainty
       of each other, and clocks every scan flop at once.
     - serious
     - The test controller pulses one scan clock in each capture cycle, and the capture
       constraints add 50 ps of hold uncertainty between different scan clocks (the plan,
       section Scan, Capture).
     - The chain and stagger description; sign-off hold in capture mode.
   * - 18
     - With ``mtx_ready`` held low for a whole report, the next report's groups overwrite ring
       slots that have not been output.
     - serious
     - A ring slot is reserved before a group leaves its retire buffer, counting the groups in
       the alignment.
     - ``test=ring``
   * - 19
     - A core reset of minimum length during a START handshake lets the core take the old
       request again after the reset.
     - serious
     - The minimum reset length covers a full handshake round trip, the register port cancels
       a request when it sees the core in reset, and the core's receiver must see the request
       low before it takes a new one.
     - ``test=resets``
   * - 20
     - The global-route repair left every hold endpoint at +10 ps on its own estimate, and
       sign-off read -25.3 ps at FF in capture on the same database. The estimate made the clock
       tree 20 to 45 ps slower than extraction, and between two scan clocks the two trunks'
       errors do not cancel.
     - serious
     - The global-route estimate uses layer values calibrated against extraction, the flow's
       tree and global-route stages carry 10 ps more hold uncertainty between scan clocks than
       sign-off's (the 5th percentile of the error that remained on ``route-21``), and the
       typical corner joins the repair.
     - Run records Hold correlation between global route and sign-off (``corr-19``) and Trial
       route of route-21 and its timing; sign-off hold in capture at FF, TT and SS. On
       ``route-21`` (run record Whole sign-off of route-21), with 30 ps more, capture hold
       missed on one endpoint by 2.0 ps at FF, against 582 endpoints and 25.3 ps on
       ``route-19``; the cost of those 30 ps was case 31.
   * - 21
     - Every macro's clock gate hung on phase 0 and on a short branch of its own, so in capture
       the macro clock pins arrived up to 240 ps ahead of their read registers on other scan
       clocks, and the 1,280 read-data bits carried hold-buffer chains in the pin channels.
     - serious
     - Each macro's gate moves to its read registers' phase at scan stitching, and the tree stage
       brings the macro clock pin 100 ps ahead of those registers (the plan, section Macro
       clocks).
     - The tree stage's macro clock report; sign-off hold in capture and func. On ``route-21``
       no macro read path misses hold in any mode or corner (run record Whole sign-off of
       route-21).
   * - 22
     - A clock sink far from the rest of its leaf net, on a leaf net routed from M2, misses the
       60 ps clock slew limit at TT (17 pins on ``route-19``, worst 140.5 ps). Distance from the
       driver does not pick these pins.
     - moderate
     - The global-route stage reads every clock pin's slew at TT on its own parasitics and gives
       the sinks over 50 ps a buffer of their own, and the tree and global-route stages report
       the pins over the limit.
     - The global-route stage's clock sink report; sign-off's clock slew check. On
       ``route-21`` 5 pins are over, worst 62.7 ps, which that report read at most 59.7 ps; and a
       port register among the buffered sinks broke the port skew (56.0 ps against 52.1), so
       the buffering must leave port registers out. Both open.
   * - 23
     - An ECO on the routed block legalized 2,817 new cells, removed the wiring of 2,739 nets,
       and its detailed route then worked through the whole die at full-route memory and
       stopped on pins without access.
     - moderate
     - The fixes that the ECO made (scan input buffers, far-sink clock buffers, hold at TT) are
       made ahead of the route in the flow, and the ECO stays for small changes.
     - Run record ECO routing on route-19.
   * - 24
     - The macro clock offset is set only at SS in functional mode, while hold is signed off at
       FF and in capture, and the budget left out the derate on the unshared clock paths.
     - serious
     - The plan's table now gives SS and FF with the 5% derate on about 650 and 420 ps of
       unshared clock path. The stage measures the offset at SS only, and the FF figure is an
       estimate.
     - Sign-off hold on the macro pins and read registers at SS and FF.
   * - 25
     - A stripe boundary inside a pin channel puts some of a macro's read registers on another
       scan clock than the macro, where the read hold is about +3 ps at SS before wire delay.
     - moderate
     - Listed in the plan. Keeping all 128 read registers of a macro in one stripe is not done.
     - Sign-off hold in capture.
   * - 26
     - The read-side hold margin rests on the macro model's typical-only clock to output at every
       corner.
     - moderate
     - The plan marks every figure of the Macro clocks table as an estimate.
     - None beyond sign-off, which reads the same model.
   * - 27
     - The macro gates' enable is held off by ``scan_enable`` in shift, not by ``test_mode``, which
       is the reason the shift constraints give for disabling the clock gates' enable checks.
     - moderate
     - The plan gives the macro gates' own reason. The constraint files' comment is unchanged.
     - Sign-off slack in shift.
   * - 28
     - The memory BIST's write data reaches all ten macros from the west edge within the setup
       budget that the offset leaves.
     - moderate
     - The offset of 100 ps leaves more of the cycle to the write side than the 99 to 215 ps of
       ``route-19``.
     - Sign-off setup in bist at SS.
   * - 29
     - One delay buffer is about 26 ps, so the offset cannot be met exactly.
     - minor
     - The plan gives the offset within half a buffer step.
     - The tree stage's macro clock report.
   * - 30
     - The delay chains ahead of the macro gates sit in the pin channels and add clock pins.
     - minor
     - The chains stand by each gate. The gates' clock pins are covered by the clock slew
       reports of the tree and global-route stages.
     - The global-route stage's clock sink report; detailed-route violations in the channels.
   * - 31
     - A functional path whose last stages cross from one stripe to another is also a capture
       path between two scan clocks, so the flow's 80 ps of hold uncertainty there asks for hold
       buffers on it. Where a clock gate's tree makes the capture clock early in functional mode,
       those buffers break setup: on ``route-21`` 93 endpoints miss setup at SS by up to 51.7 ps,
       the worst with five hold buffers (about 115 ps) and 124 ps of skew against it, while the
       global-route view read +0.1 ps.
     - serious
     - Open. The flow adds 10 ps instead of 30 ps between scan clocks before detailed routing
       (case 20), keeps 20 ps of setup slack through hold repair, and balances each clock
       gate's subtree to its tree within 13 ps at the tree stage. On the trial route of
       ``route-23`` setup misses by 23.4 ps on 15 endpoints. The worst path is the same, with
       five hold buffers. Its capture clock's early arrival comes 74.5 ps before the launch's
       late arrival, though their late arrivals agree within 1 ps: the two clock paths part at
       the phase 2 clock mux, about 340 ps above the pins, and the 5% derate acts on that
       length. Not run: sharing the tree's delay buffers above that split, and removing hold
       buffers in the ECO.
     - Sign-off setup in func and bist at SS (run records Whole sign-off of route-21, and
       Route-23, section Trial route and its timing).

