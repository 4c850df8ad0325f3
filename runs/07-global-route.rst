Global route of the first clock-tree database
=============================================

Run ``grt-07`` continues ``cts-07`` (flow of commit cf8f848, eight threads) with the flow's
global route, its repair with global-route parasitics, and antenna repair. It was stopped during
the hold repair, after 45 minutes, to free the machine. Run ``grt-07b`` routes the same clock-tree
database again with ``SKIP_INCREMENTAL_REPAIR = 1``, so as to reach detailed routing sooner; it
had not finished global routing when this record was written.

The first global route has no overflow, after the router's extra iterations, and uses under a
quarter of the derated tracks:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1516385        524233           34.57%             0 /  0 /  0
   M3             2079904        736920           35.43%             0 /  0 /  0
   M4             1602779        360652           22.50%             0 /  0 /  0
   M5             1694395        270554           15.97%             0 /  0 /  0
   M6             1211747        212807           17.56%             0 /  0 /  0
   M7             1289115         73181            5.68%             0 /  0 /  0
   Total          9394325       2178347           23.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1556925 um
   [INFO GRT-0303] Global routing runtime = 00:11:02

With global-route parasitics the alignment's store write enable into the matrix-store macros'
``wd_in`` pins fails setup by up to 344 ps, against 28 ps with placement estimates. The enable
drives the write-data multiplexers of all six macros through a buffer tree, and each ``wd_in``
pin also carries four to six hold buffers for the macro's 50 ps hold. The repair brought the
worst to -117 ps on five endpoints and could not go further, since removing the hold buffers
would break hold:

.. code-block:: text

   [INFO RSZ-0094] Found 540 endpoints with setup violations.
       final |     143 |     614 |      158 |     12 |    30 |    +0.0% | -117.063 |   -16644.2 |     -363.3 |      5 | u_matrix_store\/u_ram_3\/u_macro/wd_in[25]

Hold repair then found 5,882 failing endpoints at -174 ps, mostly the shift paths from the
register-port flops into phase 0 that ``cts-08``'s chain order removes.

=========================================  =============  ===================
Figure                                     ``cts-07``     ``grt-07``
=========================================  =============  ===================
Setup WNS at SS (ps)                       -27.7          -117.1 after repair
Setup endpoints failing                    24             5
Hold endpoints failing                     not counted    5,882 before repair
Global-route overflow                      not run        0
=========================================  =============  ===================

The write path needs a register stage next to the matrix store, or the enable's multiplexers
cloned by macro, so that the long wire from the alignment ends on a flop. That is an RTL change
after freeze and waits for the routed figures.

Not run: detailed routing, antenna repair, fill, GDS and sign-off on this database.
