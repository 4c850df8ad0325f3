Triglav-BFD integration
=======================

Triglav-BFD is one flat ASAP7 block of 332.964 x 223.290 um with ten ``fakeram_256x128``
macros along its south edge. It runs on a 960 MHz core clock and a 250 MHz register clock, and
in test mode on four scan clocks at 200 MHz. The streams enter and leave on the north edge, and
the clocks, resets, register port and test pins on the west edge. Ports and registers are
given in the Triglav-BFD interface, and every timing exception in the Triglav-BFD timing
constraints. This page gives what you need to place the block in a system on chip.

The block is not signed off. Its newest complete database is run ``route-22``, whose whole
sign-off (run ``signoff-22``, run record Whole sign-off of route-22) ends ``SIGNOFF OPEN``:
26 checks pass and slack, clocks and electrical stay open. Its misses are in the table Known
misses. The figures on this page are those of ``route-22`` and ``signoff-22`` unless the text
names another run. Figures that rest on the macro model's typical-only view are marked as
estimates.

Clocks
------

Every input, clock pins included, is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output
drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Uncertainty, setup / hold (ps)
     - Modes
   * - ``core_clk``
     - 960 MHz
     - 1041.6
     - 30 / 8
     - func, bist
   * - ``reg_clk``
     - 250 MHz
     - 4000
     - 120 / 8
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz
     - 5000
     - 150 / 8
     - shift, capture

``core_clk`` and ``reg_clk`` are asynchronous to each other and may have any phase, because every
path between them ends on a two-flop synchronizer or on data held across a handshake. They may
also run slower than 960 MHz and 250 MHz, and latencies given in cycles hold at the rated clocks
only. The four scan clocks are one related group. In test mode a clock multiplexer at the root of
each of the four core clock trees selects its scan clock, and the register clock tree takes
``scan_clk0``. The multiplexers are AO22 gates with a static select, so ``test_mode`` may change
only while the functional and the scan clocks are all low.

Port budgets count from the mean arrival of the clock at the block's own registers, not from the
clock pin, so balance your clock tree to the block's registers. The table gives the clock
arrival at the registers as sign-off's timing reads it in func for the functional clocks and in
capture for the scan clocks (mean, with the earliest and latest register).

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS arrival (ps)
     - FF arrival (ps)
   * - ``core_clk``
     - 25,094
     - 518.5 (461.4 to 606.0)
     - 312.7 (279.1 to 396.3)
   * - ``reg_clk``
     - 976
     - 160.9 (155.6 to 166.3)
     - 94.6 (89.7 to 99.0)
   * - ``scan_clk0``
     - 6,517
     - 491.0 (427.5 to 516.7)
     - 290.0 (252.2 to 304.5)
   * - ``scan_clk1``
     - 6,518
     - 486.1 (447.2 to 521.9)
     - 287.0 (261.1 to 322.7)
   * - ``scan_clk2``
     - 6,517
     - 497.7 (455.7 to 579.3)
     - 305.7 (279.7 to 355.8)
   * - ``scan_clk3``
     - 6,518
     - 482.8 (424.3 to 568.9)
     - 302.3 (267.0 to 380.7)

Port budgets
------------

The budget is the delay that your logic may take outside the block, in and out, and every
minimum delay is 0 from the same reference. What is left inside is the period less the budget and
the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Budget in and out (ps)
     - Left inside (ps)
   * - ``rpt_*``
     - func, bist
     - ``core_clk``
     - 470
     - 541.6
   * - ``mtx_*``
     - func, bist
     - ``core_clk``
     - 520
     - 491.6
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``reg_irq``
     - func, bist
     - ``reg_clk``
     - 1600
     - 2280
   * - ``scan_in[n]``, ``scan_out[n]``
     - shift, capture
     - ``scan_clk(n / 4)``
     - 2200
     - 2650
   * - every other port, ``test_mode``, ``scan_enable`` and both resets included
     - shift, capture
     - ``scan_clk0``
     - 2200
     - 2650 less the launch phase

Hold at a port rests on that minimum delay of 0. In func and bist, of the hold endpoints whose
worst path at FF starts at an input port, the worst has +4.6 ps, from ``rpt_data[29]``, so an
input must not change before the block's own registers have been clocked. In shift an output that a later phase launches has that phase's offset less to reach
its pin (775 ps from ``scan_clk3``).

Resets
------

Both resets are asynchronous and active low, and each is synchronized in its own clock by three
flops, so its clock must run while it is low. They are independent: each clears its own domain
alone, and you may apply them in either order or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low
     - Takes effect
   * - ``core_rst_n``
     - ``core_clk``
     - 40 ns
     - within four ``core_clk`` cycles of each edge of the pin
   * - ``reg_rst_n``
     - ``reg_clk``
     - 40 ns
     - within four ``reg_clk`` cycles of each edge of the pin

The 40 ns covers the register port reset, which must also bring the START and BIST handshakes
through the core to idle (36.1 ns, Triglav-BFD plan, section Resets). With a slower clock each
reset must also last 8 cycles of its own clock and 4 of the other. No port accepts a transfer
before the fourth edge of its clock after its reset pin rises. At power-up and after test mode
apply both. Sign-off bounds each reset to its synchronizer by 1041.6 ps, so you need
no timing relation between the reset edge and the clock.

Test mode
---------

Tie ``test_mode`` and ``scan_enable`` low in functional use. ``scan_out`` is low while
``test_mode`` is 0. The sequence that a test controller runs, with the order of ``test_mode`` and
``scan_enable`` against the scan clocks, the chains, the test time and the memory BIST's register
sequence, is in the Scan chain and stagger description, which is generated from the final
database. For a load at 200 MHz it gives 8,155 ns with set-up (1,630 flops in the longest chain),
and 8,155 ns for each further pattern.

What you deliver on the four scan clock pins:

- In shift, each pin runs at 5000 ps with a 50% duty cycle, rising at 0, 625, 1250 and 1875 ps
  for ``scan_clk0`` to ``scan_clk3``. No path between registers in shift joins two scan clocks
  (none in the shift timing of ``signoff-19``), so the 625 ps spacing matters to timing only at
  the functional outputs, which are timed against ``scan_clk0``. It spreads the supply current
  over four edges, each of which switches a quarter of the 26,070 scan flops.
- In capture, pulse exactly one pin in each capture cycle and hold the other three low. The
  capture constraints time all four as rising together, with 50 ps of hold uncertainty between
  different pins in place of the 8 ps of one pin. They therefore assume that your four pins rise
  within 50 ps of each other whenever more than one is pulsed.

Do not rely on that 50 ps. On ``route-22`` capture hold misses at FF on eight endpoints, by 0.0
to 3.3 ps, all of them between two registers of ``scan_clk3`` (the seven of func and the scan
input that shift misses too, see Hold at the FF corner), so none lies between two scan clocks. On
``route-19`` capture missed hold by up to 25.3 ps at FF on 582
endpoints, 6.1 ps at TT on 64 and 20.0 ps at SS on 488 (macro read data, since on that route the
macros take ``scan_clk0`` in test mode and most of their read registers another scan clock). Of
these, 527 at FF, 63 at TT and 487 at SS lie between two different scan clocks. The worst of them
has 24.7 ps of slack before the 50 ps, so two pins pulsed together would have to rise within about
25 ps of each other at FF. With one pin pulsed per cycle none of them can fail, because the
launching and capturing registers are never clocked by the same edge. Of the rest, 54 at FF start
at functional input ports (worst -14.9 ps at ``rpt_data[119]``), which you avoid by holding every
other input steady through the capture cycle, and one at each corner is a scan input, which capture
does not use.

Power and IR drop
-----------------

The bumps form one array on a 50 um pitch over the whole block, with VDD and VSS alternating in
both directions, so every neighbour of a bump is on the other rail. The M8 and M9 mesh under them
has straps 1.6 um wide on a 10 um pitch, VDD straps on multiples of 10 um in die coordinates and
VSS straps 5 um later. Sign-off feeds each rail where its 16 um square bump pads land on the M9
straps of that rail, four feed points a strap. A VDD pad covers two VDD straps and a VSS pad one
VSS strap, which gives 96 VDD and 48 VSS feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um, die coordinates)
     - Bumps
   * - VDD
     - x = 25 + 50i, y = 25 + 50j, i from 0 to 5 and j from 0 to 3, i + j even
     - 12
   * - VSS
     - the same sites with i + j odd
     - 12

Power is read at the typical corner (0.7 V) on the bench's workloads, and the static IR drop at
the feed points of each rail. Sign-off allows 3% a rail in shift, and 2.4% in func, which is 3%
at 1.25 times the workload's power since the drop is linear in current.

.. list-table::
   :header-rows: 1

   * - Mode, workload
     - Power (mW)
     - Mean current (mA)
     - Static IR drop, VDD / VSS (limit)
   * - func, ``test=workload``
     - 78.94, of which 25.0 is added for the macros (estimate)
     - 112.8, 9.4 a bump
     - 1.77% / 1.84% (2.4%)
   * - shift, ``test=shift``
     - 40.04
     - 57.2, 4.8 a bump
     - 0.88% / 1.01% (3%)

The worst drop in func, 12.9 mV on VSS, is at (263.1, 36.7) um. The bist and capture modes have
no power run. In shift the macros' clocks are stopped, and the macro model gives 1.46 mW of the
40.04 mW. Split by each scan clock's share of the scan flops, the shift power gives about 10.0 mW
and 71.5 pC per phase edge (an estimate, with its basis, in the Scan chain and stagger
description). No transient or dynamic IR analysis has been run.

Hold at the FF corner
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst hold slack at FF (ps)
     - Endpoints failing
     - Worst path
   * - func
     - -3.3
     - 7
     - ``u_interpolator/lower_fields[290]`` into ``u_interpolator/x1_round_q[24]``, between two
       gated subtrees of phase 3
   * - bist
     - -3.3
     - 7
     - as func
   * - shift
     - -0.5
     - 1
     - ``u_decode_path/u_align/reference[15]`` into the scan input of ``u_align/store_nc[0]``, one
       link of a chain on ``scan_clk3``
   * - capture
     - -3.3
     - 8
     - the seven of func and the one of shift, all within ``scan_clk3``, see Test mode
   * - scan_enable
     - -3.3
     - 8
     - as capture; the paths from ``scan_enable`` itself have +53.9 ps

The shift miss lies on a path that every pattern uses. The func misses are functional register
paths that every mode with ``core_clk`` times; in capture they lie within one scan clock, so
pulsing one scan clock a cycle does not avoid them. Hold is met at TT and SS in every mode.

SRAM macro model
----------------

``fakeram_256x128`` has a typical Liberty view only, and its GDS has no layout. Sign-off derates
its cell delays by 10% early and late instead of the 5% of the standard cells, and times every
corner with its typical arcs. The following figures rest on the macro model and are estimates:

- the macro paths at SS and FF, that is read data into the wrapper's read register and the 50 ps
  setup and hold of each of the 1,380 macro inputs, which hold repair buffered against;
- capture hold on the macro read data into the read registers, met at every corner on
  ``route-22`` (on ``route-19`` it missed by up to 20.0 ps at SS on 487 such endpoints), which one
  scan clock per capture cycle avoids in any case;
- the func power, where 2.5 mW is added to each macro on top of its Liberty energy, and the func
  IR drop that follows from it;
- the memory BIST's pass on the final netlist, which ran against the bench's behavioural model of
  the macro.

Once you have the real SRAM's views at every corner, rerun timing, power and IR drop with them,
and merge its layout into the GDS before DRC and LVS.

Known misses
------------

These are the open rows of the sign-off's pending list, all on ``route-22`` (run ``signoff-22``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - Setup at SS, func and bist
     - -61.1 ps, 80 endpoints in each
     - ``g_lane[0].u_lane/next_turn[0]`` into ``g_lane[0].u_lane/fetched_column[19]`` and other
       decode-lane paths that carry hold buffers; 61 of the 80 are in lane 0
   * - Hold at FF, func and bist
     - -3.3 ps, 7 endpoints
     - ``u_interpolator/lower_fields[290]`` into ``u_interpolator/x1_round_q[24]``; see Hold at
       the FF corner
   * - Hold at FF, shift
     - -0.5 ps, one endpoint
     - the scan input of ``u_decode_path/u_align/store_nc[0]``
   * - Hold at FF, capture and scan_enable
     - -3.3 ps, 8 endpoints
     - the func and shift endpoints above, all within ``scan_clk3``
   * - Clock slew at TT, every mode
     - 1 clock pin over 60 ps, 64.5 ps
     - ``u_interpolator/snr_1_q[97]``
   * - Signal slew, every mode
     - 93 pins over 0.32 ns at SS (38 at TT, 50 at FF), worst 0.4531 ns
     - ``hold27876/A``, on the net of the scan flop
       ``u_decode_path/u_align/g_column[2].g_half[1].aligned_rows[9]``'s ``QN``

Setup is met at TT and FF, hold at TT and SS, in every mode; port skew and capacitance are met,
and every port has its buffer. The timing ECO stage has not run on ``route-22``; its run on
``route-19`` (run ``eco-19``) did not finish its detailed route, so none of it is signed off.

Hand-off views
--------------

``make handoff`` writes the views for integration into ``build/handoff``: GDS, LEF, Liberty,
SPEF, SDC and the pin file.
