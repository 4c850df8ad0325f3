Triglav-BFD timing constraints
==============================

Triglav-BFD is timed at sign-off in five modes, each with its own SDC in ``constraints/``, and
implemented against a sixth SDC that merges them. The SDCs are in ps and fF, the units of the
ASAP7 Liberty files. Parts that several SDCs share are sourced from beside them:
``common.tcl`` (derates, drivers, loads), ``functional.tcl`` (functional ports and crossings) and
``scan.tcl`` (test-mode ports).

Clocks
------

Each SDC defines only the clocks of its mode, and none on inner pins. The clock muxes at the
roots of the four core trees and of the register tree select the functional or the scan clocks
by ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 1041.6
     - 30 / 8
     - func, bist
   * - ``reg_clk``
     - ``reg_clk``
     - 4000
     - 120 / 8
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - same names
     - 5000
     - 150 / 8
     - shift, capture, scan_enable

``core_clk`` and ``reg_clk`` are asynchronous to each other, and every path between them is
bounded as given under Exceptions. The four scan clocks are one related group. Scan chain n
shifts on ``scan_clk(n / 4)``, so chains 0 to 3 are on ``scan_clk0`` and chains 12 to 15 on
``scan_clk3``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Scan clock edges (ps)
   * - func
     - ``func.sdc``
     - ``test_mode`` 0, ``scan_enable`` 0
     - 
   * - bist
     - ``bist.sdc``
     - as func, and the BIST select register at 1
     - 
   * - shift
     - ``shift.sdc``
     - ``test_mode`` 1, ``scan_enable`` 1
     - rising at 0, 625, 1250 and 1875
   * - capture
     - ``capture.sdc``
     - ``test_mode`` 1, ``scan_enable`` 0
     - all rising at 0
   * - scan_enable
     - ``scan_enable.sdc``
     - ``test_mode`` 1
     - all rising at 0

The scan_enable mode times the change of ``scan_enable`` between load and capture. The test
sequence changes it 2200 ps into the last load cycle and into the capture cycle, after every
scan clock edge of that cycle, so it must reach the SE pin of every scan flop and the enables of
the macro clock gates before the next edge, which comes at the earliest 2800 ps later. With the
four scan clocks in phase every path gets exactly that window. Since ``scan_enable`` is free, the
mode times the shift and the capture paths as well.

Synthesis names the BIST select flop, so ``bist.sdc`` finds it in ``u_memory_bist`` under one of
the names that the register carries there (``bist_select``, ``bist_running`` or ``select_q``)
and holds its output, Q at 1 or QN at 0. The SDC stops with an error unless it finds exactly one
such flop.

Stage budget
------------

At the slow corner the 1041.6 ps period loses 30 ps to setup uncertainty. The 5% derates make
the launch clock and the data 5% slower and the capture clock 5% faster. On the unshared part of
the clock tree, taken as about 300 ps of insertion delay, the clock derates cost about 30 ps.
With about 30 ps more for skew, 951.6 ps of derated time remains, which is
951.6 / 1.05 = 906 ps, or about 900 ps of logic and flop overhead a stage.

The SRAM macro ``fakeram_256x128`` has only a typical view, so its cell delays are derated by
10% instead of 5%.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` (clock pins too) and every output drives 10 fF.
Each budget is the delay outside the block, counted from the mean arrival of its clock at the
block's registers, and every minimum delay is 0. What remains for the path inside is the period
less the budget and the setup uncertainty.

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
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - func, bist
     - ``reg_clk``
     - 1600
     - 2280
   * - ``scan_in[n]``, ``scan_out[n]``
     - shift, capture, scan_enable
     - ``scan_clk(n / 4)``
     - 2200
     - 2650
   * - every other port, ``test_mode``, ``scan_enable`` and both resets included
     - shift, capture, scan_enable
     - ``scan_clk0``
     - 2200
     - 2650 less the launch phase

In shift, an output that a later phase launches has that phase's offset less to reach the pin
(775 ps from ``scan_clk3``). Inputs other than ``scan_in`` reach only D pins and clock-gate
enables in shift, whose checks are disabled there.

In func and bist the test ports (``test_mode``, ``scan_enable``, ``scan_clk*``, ``scan_in``,
``scan_out``) carry the 2200 ps test budget against ``reg_clk``, so that no port is left without
a delay. No timed path reaches them in those modes. In the three test modes the functional clock
pins carry 2200 ps against ``scan_clk0`` for the same reason, since they stop at the clock
muxes. The resets carry a delay of 0 in func and bist, which only gives them a clock. Their paths
are bounded instead, and since the delay counts from the mean clock arrival like every other, the
bound does too.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_enable``
     - all five, ``scan_enable`` in the first four only
     - selects the mode's clocks at the clock muxes, opens or releases the clock gates, and
       selects D or SI at the scan flops. ``test_mode`` changes only while every clock is low, so
       no mode times it.
   * - ``set_case_analysis`` on the BIST select flop
     - bist
     - the SRAMs take the BIST's address, data and controls
   * - CLK to SI checks of ``SDFHx*`` disabled
     - func, bist
     - ``scan_enable`` selects D. The kit's SI check has an unconditional arc, which would time
       the chains, and ``scan_in`` at its 2200 ps test budget, in ``core_clk``.
   * - CLK to D checks of ``SDFHx*`` disabled
     - shift
     - ``scan_enable`` selects SI. The kit's unconditional D arc would time functional paths
       between stripes in the 625 ps between phases.
   * - CLK to ENA checks of ``ICGx*`` disabled
     - shift
     - ``test_mode`` holds every clock gate open. The kit's unconditional ENA arc would time
       functional enables between stripes in 625 ps.
   * - ``set_max_delay 1041.6 -ignore_clock_latency`` from ``reg_clk`` to ``core_clk`` and back,
       with ``set_false_path -hold``
     - func, bist
     - every crossing ends on a two-flop synchronizer or on held data (the START format, the
       status snapshot) that is stable for at least two cycles of the capturing clock before it
       is taken
   * - ``set_max_delay 1041.6 -ignore_clock_latency`` from ``core_rst_n`` to ``core_clk`` and from
       ``reg_rst_n`` to ``reg_clk``, with ``set_false_path -hold``
     - func, bist
     - asynchronous resets into their reset synchronizers

The bound of 1041.6 ps is one period of the faster clock, well inside the two capturing cycles
that the synchronizers and handshakes allow. The crossings keep a bound and no clock groups are
declared in the sign-off modes. In shift, capture and scan_enable every clock is a scan clock, so
nothing crosses, and the resets are timed as ordinary inputs on ``scan_clk0``.

Implementation
--------------

``flow.sdc`` is the SDC that the flow repairs against. It defines all six clocks and leaves
``test_mode`` and ``scan_enable`` free, so that hold is repaired for every mode at once,
including the chains and the capture paths between stripes. The functional and the scan clocks
pass the clock muxes one set at a time, so they are declared physically exclusive, which is the
only clock group in any SDC. The scan clocks are in phase there, as in capture: the shift
stagger only adds hold margin between stripes, and no chain leaves its stripe. The one shift
path that is tighter than in the flow is an output launched by a later phase (775 ps from
``scan_clk3``), which only the shift run shows. Ports carry both their functional and their
test-mode budgets, and the crossings and resets their functional bounds, which cover only the
functional clocks.

Between different scan clocks ``flow.sdc`` carries the 50 ps of hold uncertainty of the capture
constraints, and the tree and global-route stages add 10 ps to it (``TRIGLAV_SCAN_HOLD_MARGIN``
in ``flow/backend.mk``, set by ``flow/scan_hold_margin.tcl`` once the SDC has been read). Before
detailed routing the flow times the block on an estimate of its wires, and between two scan
clocks the separate trunks share no path whose error would cancel. With the layer values
calibrated against extraction, the 5th percentile of that error in capture on ``route-21`` was
5.9 ps at FF, 7.3 at TT and 10.9 at SS (run record Trial route of route-21 and its timing). The
30 ps that the flow added up to ``route-22`` asked for hold buffers on functional paths whose last
stages cross from one stripe to another, and broke their setup (design review, case 31). Sign-off
reads the 50 ps of the capture constraints.

Port budgets follow the clock tree. Before the tree is built the budgets count from the clock
edge. After clock tree synthesis, set ``::clock_tree_built`` to 1 and source ``flow.sdc`` again,
before timing repair. The clocks are then propagated and each budget counts from the register
nearest the mean arrival of its clock (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``).
Because ``test_mode`` selects the clocks ahead of those reference pins, ``report_checks -from`` a
port does not finish in that session, so the flow's metric reports must be skipped.

Checking
--------

OpenSTA does not pass a rising edge through an ICG cell whose ENA or SE is held at 1. Your own
``check_setup`` therefore reports the registers behind the clock gates as unclocked in shift
and capture (where ``test_mode`` holds SE at 1), and the BIST's registers in bist (where the BIST
select holds its gate's enable). Sign-off times them. With that exception, ``check_setup`` must
be clean in every mode.

Check the SDCs before routing with ``signoff run signoff/triglav_bfd.toml --early NETLIST``, on a
netlist with the scan chains stitched, so that the SDFH exceptions and the scan ports are
judged.
