Retimed RTL through placement
=============================

Run ``place-03``: ``.ci/run`` on a clean clone of commit 11351ad, with an empty HOME, NUM_CORES
= 8, through detailed placement. The whole CI run took 40 minutes and passed.

The RTL of this commit has the longer CORDIC and the carry-save products of
the run record First placements and the interpolator's clock-gate enables from registers. With it the synthesized cell count fell from
190,339 in ``place-02`` to 165,868.

.. code-block:: text

   165868 3.66E+04 cells
    26282 7.66E+03   DFFHQNx1_ASAP7_75t_L

   Standard cells                     163576
   Utilization (cells, taps, macros)  50.9 %
   SLVT share of cells                3.7 %
   Scan flops                         26282
   Setup WNS at SS                    -155.1 ps
   Setup TNS at SS                    -45021.5 ps
   u_decode_path/u_align -> u_decode_path/u_align                         583     -155.1  u_decode_path/u_align/derot_sum[170]$_DFF_P_/QN -> u_decode_path/u_align/g_column[2].aligned_column[38]$_DFF_P_/D
   u_decode_path/g_lane[0].u_lane -> u_decode_path/g_lane[0].u_lane        18      -52.2  u_decode_path/g_lane[0].u_lane/m1_product[330]$_DFF_P_/QN -> u_decode_path/g_lane[0].u_lane/m2_x[63]$_DFF_P_/D
   u_decode_path/g_lane[1].u_lane -> u_decode_path/g_lane[1].u_lane        10      -47.3  u_decode_path/g_lane[1].u_lane/m1_product[137]$_DFF_P_/QN -> u_decode_path/g_lane[1].u_lane/m2_y[31]$_DFF_P_/D

The floorplan and scan check passed on this database: 16 chains of 1,642 to 1,643 flops, each
phase 25.0% of the scan flops, 421 north pins in the fabric channel's order, the macros R0 or MY
flush south with five 18 um channels under soft blockages. The early sign-off passed sdc,
constrained, exceptions and the tap rule in all four modes.

Diagnosis
---------

The interpolator no longer fails. The lanes are within 52 ps. The alignment still misses by
155 ps on 583 endpoints, all on the last stage of the loop, where the rounded and saturated
derotation result is written into the aligned column and forwarded to the next group's
correlation. That stage holds the rounding add, the 12-bit saturation and the forwarding
multiplexer.

Next
----

The alignment loop can take one more stage, since it now uses fewer than its 18 cycles at
``LANES`` = 2, so the rounding and the saturation go into their own stage ahead of the write-back.
This run did not include the flow's timing repair after placement, so the figure above is before
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``place-02``
     - 190,339
     - -226.1
     - -46.1
     - 684
   * - ``place-03``
     - 165,868
     - -155.1
     - -45.0
     - 611

Not checked: hold, routing, the shift and capture modes, and the flow's own timing repair.
