CORDIC steps' adders kept whole
===============================

Runs: ``place-17a`` (commit 9460d10: the store write enable kept, slew and capacitance repaired
with a 20% margin), stopped in the tree stage's repair, and ``place-17`` (commit e21099f), both
from synthesis to placement with eight threads.

Symptom
-------

The placement summary of ``place-17a`` (``triglav_detail_place.rpt``):

.. code-block:: text

   Setup WNS at SS                    -181.6 ps
   Setup TNS at SS                    -6092.7 ps
   Failing endpoints (2000 a group)   116
   u_decode_path/u_align -> u_decode_path/u_align   116   -181.6  u_decode_path/u_align/cordic_state[694]$_DFF_P_/QN -> u_decode_path/u_align/cordic_state[618]$_DFF_P_/D

``route-15``'s placement, from the netlist before the store write enable was kept, had ended at
-12.3 ps on two endpoints. The tree stage's setup repair then held at -208.9 ps on
``cordic_state[618]`` for over 300 of its steps, and the run was stopped.

Diagnosis
---------

The worst path at SS with placement-estimated wires (``report_checks`` on ``3_place.odb``) is a
CORDIC step: the sign of y selects add or subtract, and the 29-bit sum is a chain of OA211, OR5,
OR4 and AND4 cells, a ripple carry, nearly all SLVT and lightly loaded:

.. code-block:: text

     9    7.7   73.4   75.9   75.9 v u_decode_path/u_align/cordic_state[694]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     ...
     4    2.8   35.3   48.2  285.1 v _141459_/Y (OR5x1_ASAP7_75t_SL)
     ...  (a further chain of AND4, OR4, OA211 and OR5 cells)
     4    2.4   32.0   45.8 1074.8 v _157494_/Y (OR5x1_ASAP7_75t_SL)
     ...
                10.9    0.0 1170.8 v u_decode_path/u_align/cordic_state[618]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           1170.8   data arrival time

The same endpoint in ``route-15``'s placement was reached in 957.6 ps (slack +25.9 ps), through a
shorter chain. The adders of the CORDIC steps were written as a function inside the flattened
alignment, and the mapper sizes such adders for area up to the depth of the block's longest
path, as the comment of ``carry_add`` says: a small change elsewhere in the netlist moved them
from just meeting to 209 ps short. Depth, not wire or load, sets this path, so neither repair nor
placement can recover it.

Fix
---

Commit e21099f builds each step's x and y adders as ``carry_add`` instances (kept as modules of
their own and mapped for their own depth, as the lanes' and the alignment's final adders already
are), 18 in all. The bench passes (16 of 16 runs), as do coverage (99.9% of lines and branches)
and mutants (93.3% and 85%), and sign-off's RTL match on the synthesized netlist.

Result
------

``place-17``, placement summary after detailed placement:

.. code-block:: text

   Standard cells                     141745
   Standard cell area                 22176.2 um2
   Utilization (cells, taps, macros)  50.7 %
   SLVT share of cells                4.5 %
   Setup WNS at SS                    43.3 ps
   Setup TNS at SS                    0.0 ps
   Failing endpoints (2000 a group)   0

Against ``route-15``'s placement (``place-11``: 143,686 cells, 22,362.1 um2, WNS -12.3 ps), the
block now meets setup at SS after placement with 1,941 fewer cells.
