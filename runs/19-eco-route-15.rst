Timing ECO stage on the clean route
===================================

Run ``eco-15``: the ECO stage (``flow/eco.tcl``, commits 2d78adf and c4ab91b) on ``route-15``'s
final database and its extracted parasitics, four threads, started twice by hand with the
command line of ``make flow-eco`` (``FLOW_VARIANT=eco``, the database of ``route-15`` as input).
Both trials were stopped in global routing; nothing of them is signed off.

Timing before the ECO
---------------------

The stage's own timing of the routed database, with the parasitics read into each corner, gives
the same worst figures as sign-off's timing views of ``route-15`` (setup -182.8 ps, hold
-104.7 ps):

.. code-block:: text

   worst slack max -183.0
   worst slack min -104.7
   tns max -2091.2
   tns min -6318.3

Repair
------

Slew and capacitance first, with the flow's 20% margins, then hold with a 10 ps margin and a
ceiling of 2% of the instances:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
       final |     +0.1% |      68 |     443 |           521 |         0
   [INFO RSZ-0034] Found 529 slew violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose
   [INFO RSZ-0046] Found 1434 endpoints with hold violations.
        1540 |       0 |    2521 |            0 |    +0.5% | -38.520 | -126.484 | u_decode_path/u_align/g_column[3].g_half[0].aligned_rows[19]$_DFF_P_/SI
        1550 |       0 |    2550 |            0 |    +0.5% |   3.685 |   0.000 | u_matrix_store/u_ram_2/rdata[40]$_DFF_P_/SI
   eco: 3001 cells added, 68 resized, wiring removed from 2734 of 5735 nets

The worst endpoint, the alignment's scan-shift path, stayed at -94.6 ps from step 20 to step
500 while repair mended the others, and reached -85.1, -75.8 and -38.5 ps at steps 500, 1,100 and
1,440; at step 1,550 every endpoint met hold on the repair's view (placement-estimated wires for
the changed nets, extracted parasitics for the rest). Detailed placement moved only the new and
resized cells (largest move 28.7 um).

Global routing of the touched nets
----------------------------------

The first trial routed the touched nets with a plain ``global_route``, the second, of commit
c4ab91b, in global routing's incremental mode with the flow's layer adjustments. Both were still
in maze routing when they were stopped, after about 19 and 10 minutes; a backtrace of the second
showed ``grt::FastRouteCore::mazeRouteMSMD`` under ``grt::GlobalRouter::endIncremental``. The
stage now bounds the incremental mode to ten congestion passes and lets what overflow is left go
to the detailed router (``-allow_congestion``); that version has not run yet.

Not done: detailed routing of the touched nets, the final report and GDS of the ECO variant, and
sign-off on it.
