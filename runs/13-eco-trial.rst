Timing ECO stage, first trial
=============================

Run ``eco-11``, the steps up to routing of the ECO stage of commit 2d78adf (``flow/eco.tcl``,
``make flow-eco``), on the final database of ``route-11``, the trial route, with four threads. The stage reads the routed
database with the flow's two corners and constraints, reads the final report's parasitics into
each corner, repairs hold with every other cell locked, places the new buffers, and routes the
touched nets again. On this database the run was stopped in hold repair, before routing, since
a trial route's violations leave nothing worth routing again. The routing half has run only on a
small test block of the platform, where it routed the four new buffers' nets clean.

Timing before repair
--------------------

The stage's own timing of the routed database equals sign-off's slack check on ``route-11``
(``runs/timing/route-11.rst``) in both worst figures:

.. code-block:: text

   worst slack max -160.9
   worst slack min -110.1
   tns max -7976.4
   tns min -4702.2
   [INFO RSZ-0046] Found 1175 endpoints with hold violations.

Hold repair
-----------

Repair took the total from -4.70 to -3.24 ns within 110 of its steps, and the worst endpoint
from -110.1 to -97.2 ps within ten, and then improved neither over the next 420 steps, while it
inserted and took out buffers again:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -110.103 | -4702.156 | u_matrix_store/u_ram_2/rdata[69]$_DFF_P_/SI
          10 |       0 |       9 |            0 |    +0.0% | -97.234 | -4459.153 | u_matrix_store/u_ram_2/rdata[69]$_DFF_P_/SI
         110 |       0 |      76 |            0 |    +0.0% | -97.234 | -3237.161 | u_matrix_store/u_ram_2/rdata[69]$_DFF_P_/SI
         530 |       0 |      67 |            0 |    +0.2% | -97.234 | -3247.958 | u_matrix_store/u_ram_2/rdata[69]$_DFF_P_/SI

The worst endpoint is the scan input of a matrix-store read flop, fed straight from the read
flop before it in its chain. Why repair stops there was not found in this run. Setup repair is
left out of the stage, since on the routed database of a small test block it stopped with
``RSZ-0074`` (a stored route that misses some of a net's pins).

Not done: routing of the new buffers on this block, the final report and GDS of the ECO
variant, and sign-off on it. The stage is not yet part of ``make signoff``.
