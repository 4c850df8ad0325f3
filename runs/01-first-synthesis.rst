First synthesis and the lane count
==================================

Run ``flow-ci`` synthesis, RTL of commit 120260e, ``LANES`` = 2, flow settings of
``flow/config.mk`` (SS corner, LVT first with SLVT, ``-noabc``, no adder map, DFFHQx4 barred).

The first synthesis of the whole block at full size gave far more cells than the plan's estimate
of about 50,000 placed instances.

.. code-block:: text

   190339 3.86E+04 cells
    24896 7.26E+03   DFFHQNx1_ASAP7_75t_L
       88   23.095   ICGx1_ASAP7_75t_L
       10 1.38E+04   fakeram_256x128
   Chip area for module '\triglav_bfd': 38615.437740

A synthesis of each unit alone (Yosys generic cells, same RTL) shows where the cells are.

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
     - Note
   * - ``rotation_lane`` (each of two)
     - 37,600
     - twelve 16x15 multipliers, 6 x 4-column working matrix and its read multiplexer
   * - ``phase_align``
     - 54,700
     - correlation, CORDIC and derotation, four rows a cycle
   * - ``interpolator``
     - 25,000
     - 32 interpolators and a three-group window of 384 bits
   * - all other units
     - 20,000
     - register port, BIST, ingest, buffers, dequantizer, scheduler

The flop count is 24,896 against the plan's estimate of about 10,000 named registers. The lanes
alone hold 13,700, of which each lane has 3,072 working-matrix bits, 2,160 bits of prefetched
sine and cosine for its six slots and a 384-bit retire buffer. The alignment holds 2,700.

Decision
--------

``LANES`` stays at 2. At ``LANES`` = 1 the decode path drops by about a third, which still
leaves the block near 150,000 cells, and the throughput goal of 18 cycles per group is then
missed by a factor of two (36 cycles). ``LANES`` = 3 adds a third lane for no gain that the
specification asks for. The outline was resized from the measured cell area: 24,600 um2 of
cells and 14,045 um2 of macros over 53% give a core of 341 x 228 um.

Open
----

The sign-off size check allows 150,000 cells (1.5 times the specification's ceiling of
100,000), buffers and ties aside, and this netlist has about 177,000. Yosys's Kogge-Stone
adder map adds 10 to 18% to the arithmetic units against its default carry chains, so the
first reduction is in the flow's synthesis settings. The size item is listed in
``signoff/pending``.
