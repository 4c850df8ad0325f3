Triglav-BFD plan
================

Triglav-BFD rebuilds each station's steering matrices from its compressed beamforming report.
A report arrives on the 128-bit report stream and is held in one of two report banks. The
dequantizer turns each group's angle codes into sines and cosines, two rotation lanes rebuild
the group's 4 x Nc matrix by Givens and diagonal-phase steps, the phase alignment removes the
per-tone phase left free by the report, and the matrix store keeps the aligned groups. The
interpolator then gives a matrix for every data tone on the 256-bit matrix stream. The block is
one flat level, ``triglav_bfd``, in ASAP7 at a 960 MHz core clock. The ports and registers are
given in the Triglav-BFD interface.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per group
   * - Ingest
     - ``report_ingest``
     - writes beats as received, checks the length at ``rpt_last``
   * - Report buffer
     - ``report_buffer``
     - two banks of 512 words, bank state and captured format, read arbitration
   * - Dequantizer
     - ``angle_dequantizer``
     - two word reads, up to 12 codes, one sine and cosine lookup per cycle
   * - Scheduler
     - ``lane_scheduler``
     - admission paced by lane time, ring reservation, in-order retirement
   * - Rotation lanes
     - ``rotation_lane`` x ``LANES``
     - 4 to 36 column steps in one of six slots
   * - Phase alignment
     - ``phase_align``
     - correlate, CORDIC angle, derotate, one column every other cycle
   * - Matrix store
     - ``matrix_store``
     - ring of 512 group slots, one write and one read per group
   * - Interpolator
     - ``interpolator``
     - tone map, interpolation, delta SNR fetch, output packing
   * - Register port
     - ``register_port``
     - registers on ``reg_clk``, handshakes and snapshots to the core
   * - Memory BIST
     - ``memory_bist``
     - March C- over all ten macros

Shared cells sit behind wrappers: ``sram_256x128`` (macro, BIST multiplexer, read register and
clock gate), ``clock_gate``, ``clock_mux``, ``reset_sync`` and ``sync_bit``. Common types are in
``triglav_pkg``. The final carry-propagate additions of the lanes and the alignment are instances
of ``carry_add``, which synthesis keeps as a module of its own. Mapped inside the flattened block,
such an adder was turned into a ripple chain of majority gates that missed the clock by 162 ps
after placement, because the mapper recovers area on every path shorter than the block's longest.

Arithmetic
----------

This section is the definition that the reference model and the RTL share. Shifts right are
arithmetic (floor), and ``sat_n(x)`` limits x to the range of an n-bit two's complement number.

Phase index
~~~~~~~~~~~

An angle is held as a 10-bit phase index p, the angle 2 pi p / 1024. An angle code k of b bits
maps to

* phi: p = (2k + 1) << (9 - b_phi)
* psi: p = (2k + 1) << (7 - b_psi)

which are the standard's angles (2k + 1) pi / 2^b_phi and (2k + 1) pi / 2^(b_psi + 2).

Sine table
~~~~~~~~~~

The quarter-wave table has 256 entries, and entry i holds both

* S[i] = min(16383, floor(16384 sin(2 pi i / 1024) + 0.5))
* C[i] = min(16383, floor(16384 cos(2 pi i / 1024) + 0.5))

as 15-bit signed values. For p = 256q + i the lookup gives (cos, sin) as

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - C[i]
     - S[i]
   * - 1
     - -S[i]
     - C[i]
   * - 2
     - -C[i]
     - -S[i]
   * - 3
     - S[i]
     - -C[i]

Rotation lanes
~~~~~~~~~~~~~~

Lane elements are 16-bit I and Q in Q1.14 (1.0 is 16384). ``rnd14(x) = sat_16((x + 8192) >> 14)``.
Column c (0 to Nc - 1) starts as column c of the identity: element c is 16384 + j0 and the rest
are zero. The steps are applied in this order, each to every column:

.. list-table::
   :header-rows: 1

   * - Nc
     - Steps, first to last
     - Column steps
   * - 1
     - G41 G31 G21 D1
     - 4
   * - 2
     - G42 G32 D2 G41 G31 G21 D1
     - 14
   * - 3
     - G43 D3 G42 G32 D2 G41 G31 G21 D1
     - 27
   * - 4
     - G43 D3 G42 G32 D2 G41 G31 G21 D1
     - 36

Rows are numbered 1 to 4. With (c, s) the lookup of psi_li, the Givens step Gli replaces rows i
and l of a column, separately for I and for Q, by

* x_i' = rnd14(c x_i - s x_l)
* x_l' = rnd14(s x_i + c x_l)

With (c, s) the lookup of phi_ri, the diagonal step Di multiplies each row r from i to 3 by
exp(j phi_ri):

* I' = rnd14(c I - s Q)
* Q' = rnd14(s I + c Q)

Row 4 and rows above i are unchanged. Every product is exact and each sum is rounded once.
When a column leaves the lane it is reduced to 12 bits: ``y = sat_12((x + 8) >> 4)``.

Phase alignment
~~~~~~~~~~~~~~~

The first group of a report is passed unchanged. For every later group, column c (the 12-bit
vector u) is aligned to the aligned column c of the group before (the vector a):

1. r = sum over the four rows of conj(a) u, that is
   r_I = sum(a_I u_I + a_Q u_Q) and r_Q = sum(a_I u_Q - a_Q u_I), exactly.
2. theta = angle(r) as a phase index, by the CORDIC below.
3. With (c, s) the lookup of theta, each row becomes u exp(-j theta):
   I' = sat_12((c u_I + s u_Q + 8192) >> 14) and Q' = sat_12((c u_Q - s u_I + 8192) >> 14).

The aligned column is stored in the matrix store and kept for the next group.

CORDIC vectoring gives theta from (r_I, r_Q):

1. If r_I = 0 and r_Q = 0, theta = 0.
2. If r_I < 0, set x = -r_I, y = -r_Q and base = 512; else x = r_I, y = r_Q and base = 0.
3. Set z = 0. For i = 0 to 11, with A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5):
   if y >= 0, then x, y, z = x + (y >> i), y - (x >> i), z + A[i];
   otherwise x, y, z = x - (y >> i), y + (x >> i), z - A[i].
4. theta = (base + ((z + 32) >> 6)) mod 1024.

x and y fit in 30-bit signed registers. A[0] is 8192, one eighth of the circle in units of
1/64 of a phase step.

Interpolation
~~~~~~~~~~~~~

For a data tone t inside its segment's feedback span, with j and the groups as in the
interface's Tone map section, d = (t - f_k) mod Ng, and M the aligned 12-bit matrices, each I
and Q of each element is

   v = M[g] + ((d x (M[g + 1] - M[g]) + Ng / 2) >> log2(Ng))

where g = G_k + j. A tone outside the span takes the nearest group's M unchanged.

Internal interfaces
-------------------

Units talk through valid-qualified signals in ``core_clk``. Every control signal is a
register output unless the table says otherwise. The reset of the core units is the
synchronized core reset, active high and synchronous.

Report buffer to decoder
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``job_valid``, ``job_bank``, ``job_format``
     - report buffer
     - the oldest full bank that is not yet decoded, and its captured format
   * - ``job_take``
     - dequantizer
     - one-cycle pulse: the dequantizer starts on that bank
   * - ``job_done``
     - dequantizer
     - one-cycle pulse: the dequantizer has read the last word of the bank
   * - ``dq_rd_en``, ``dq_rd_bank``, ``dq_rd_addr[8:0]``
     - dequantizer
     - word read; always served
   * - ``dq_rd_data[127:0]``
     - report buffer
     - the word, two cycles after ``dq_rd_en``

Decoder to matrix store
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``store_free[9:0]``
     - matrix store
     - free ring slots
   * - ``store_wr_en``, ``store_wr_data[383:0]``
     - phase alignment
     - one aligned group, written at the ring's write pointer; always served

The scheduler reserves a ring slot before a group leaves its retire buffer, counting the groups
in the alignment, so a write never finds the ring full.

Interpolator to matrix store and report buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``store_wr_count[9:0]``
     - matrix store
     - groups written, wrapping at 1024
   * - ``store_rd_en``, ``store_rd_slot[8:0]``
     - interpolator
     - read request
   * - ``store_rd_grant``
     - matrix store
     - combinational: the read is taken this cycle (not when a write uses the same macros)
   * - ``store_rd_data[383:0]``
     - matrix store
     - the group, two cycles after the grant
   * - ``store_release``
     - interpolator
     - one-cycle pulse: the oldest slot is free
   * - ``out_valid``, ``out_bank``, ``out_format``
     - report buffer
     - the oldest bank under decode or decoded, and its format
   * - ``out_done``
     - interpolator
     - one-cycle pulse: the last beat of that report has been sent; the bank is freed then, or at
       ``job_done`` if that comes later
   * - ``snr_rd_en``, ``snr_rd_bank``, ``snr_rd_addr[8:0]``
     - interpolator
     - delta SNR word read
   * - ``snr_rd_grant``
     - report buffer
     - combinational: taken this cycle (not when the dequantizer reads the same bank)
   * - ``snr_rd_data[127:0]``
     - report buffer
     - the word, two cycles after the grant

Register port to core
~~~~~~~~~~~~~~~~~~~~~

The register port holds both ends of its crossings and gives the core one-cycle pulses.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``start_pulse``, ``start_format``
     - register port
     - a START has arrived; the format is stable from this cycle until the handshake ends
   * - ``start_refused``
     - ingest
     - in the cycle of ``start_pulse``: ingest was armed or BIST is running
   * - ``bist_pulse``
     - register port
     - a BIST_START has arrived
   * - ``bist_refused``
     - memory BIST
     - in the cycle of ``bist_pulse``: the block was not empty
   * - ``evt_report_done``, ``evt_report_dropped``, ``evt_bist_done``
     - core units
     - one-cycle event pulses
   * - status levels and snapshot values
     - core units
     - as listed in the interface's STATUS and snapshot registers

Ingest to report buffer
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``fill_bank``, ``bank_free``
     - report buffer
     - the bank to fill next, and whether it is free
   * - ``fill_start``, ``fill_format``
     - ingest
     - one-cycle pulse when ingest is armed and the bank is free; the bank is claimed and the format captured
   * - ``fill_wr_en``, ``fill_wr_addr[8:0]``, ``fill_wr_data[127:0]``
     - ingest
     - one beat
   * - ``fill_done``, ``fill_drop``
     - ingest
     - one-cycle pulse at ``rpt_last``: the bank is full, or it is freed

Throughput
----------

Decoding work is counted in column steps, one Givens or diagonal step applied to one column. Each
lane issues one column step per cycle, and the scheduler admits a group once per lane time, which
is the group's column steps divided by ``LANES``. Each lane holds six group slots and serves them
in turn, so a slot has a turn every 6 cycles. A slot steps the columns of its group in turn, and a
group stays in its slot for one turn per column step.

==  ============  ====================================  ================  ==================
Nc  Column steps  Lane time at ``LANES`` = 1, 2, 3      Cycles in a slot  Dequantizer lookups
==  ============  ====================================  ================  ==================
1   4             4, 2, 1.3                             24                6
2   14            14, 7, 4.7                            84                10
3   27            27, 13.5, 9                           162               12
4   36            36, 18, 12                            216               12
==  ============  ====================================  ================  ==================

For a 4x4 report at Ng = 4 with ``LANES`` = 2 the units need the following per group. You can
read the group interval of any format as the slowest of them.

===============  ================  =============================================================
Unit             Cycles per group  Basis
===============  ================  =============================================================
Ingest           0.9               449 beats carry 512 groups
Dequantizer      12                12 lookups, with the next group's two word reads overlapped
Rotation lanes   18                36 column steps over two lanes
Phase alignment  17                its loop, given under Recurrences
Matrix stream    6                 four tones at two tones every three cycles
===============  ================  =============================================================

The lanes set the interval at 18 cycles, the target. At Ng = 16 a group covers 16 tones, which
take 24 cycles on the matrix stream, so Ng = 16 reports are output-bound at 24 cycles per group
whatever the buffering.

The alignment takes a column every other cycle, two rows a cycle, but column c of a group can
enter only after column c of the group before has been written back. Its rate is one group per
loop latency for any Nc. The loop must close within 18 cycles at ``LANES`` = 2 and closes in 17,
so at Ng = 4 a report runs at 17 cycles per group for Nc = 1 to 3 and at the lanes' 18 for
Nc = 4.

Retirement
~~~~~~~~~~

With 4x4 groups at ``LANES`` = 2 a lane receives a group every 36 cycles and keeps it for 216, so
its six slots are all in use. The last step of each column writes its result, reduced to 12 bits,
into the lane's retire buffer, which holds one group. A slot claims the retire buffer before its
last step, in admission order, so that a younger group never holds it while an older group of the
lane still has work. A slot that cannot claim it holds its last step. The retire path takes whole
groups in admission order, one column every other cycle, and starts a group only when the
alignment has written back the same column of the group before.

Changing Nc between reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change to a smaller Nc costs nothing. When a 4x1 report follows 4x4 reports, the lanes hold
twelve 4x4 groups and a slot frees every 18 cycles. Each 4x1 group takes the next free slot and
reaches its last step within 24 cycles. When the last 4x4 group retires, 216 cycles after its
admission, eleven 4x1 groups are waiting, and they follow it into the alignment at the loop's
rate.

A change to a larger Nc can leave one gap. During a 4x1 report the lanes finish groups faster than
the alignment takes them, so they fill up, with twelve groups held at their last step and two in
the retire buffers. The first 4x4 group gets the next slot to free, and 13 waiting 4x1 groups are
then ahead of it. With T the 4x1 group interval, the 4x4 group
could enter the alignment 14 T cycles later, but it needs 216 cycles in its slot. The alignment
therefore loses max(0, 216 - 14 T) cycles once, and 4x4 groups then follow every 18 cycles. The
alignment sets T at 17 cycles for Nc = 1 to 3, so 4x2 and 4x3 reports back up the same way, and
14 x 17 = 238 cycles cover the 216.

=====================  =========================  ===================================================
Sequence               Interval before (cycles)   Loss at the switch (cycles)
=====================  =========================  ===================================================
4x4, then any smaller  18                         none
4x1 to 4x3, then 4x4   17                         none, since 14 x 17 exceeds 216
=====================  =========================  ===================================================

A 4x1 report of fewer than 13 groups hides less of the 216 cycles.

Throughput figure
~~~~~~~~~~~~~~~~~

``cycles_per_group`` is measured by the testbench's workload run (``test=workload``) at the matrix
stream, with ``mtx_ready`` held high. Groups are numbered through the sequence of reports, leaving
out the last group of each report, and the first beat of a group is the first beat of the first
tone whose group it is, as the interface's Tone map section defines it. The figure is the number
of cycles from the first beat of group 64 to the first beat of a group a whole number of
6 x ``LANES`` groups later, divided by the number of groups between them. It must be at most 18
for back-to-back 4x4 MU reports at Ng = 4 with ``LANES`` = 2.

By group 64 the lanes and the matrix store are past their fill. The small offsets at which groups
reach the output repeat every 6 x ``LANES`` groups and cancel over whole repeats. The last group of
a report also carries the tones that run on to the end of its segment.

The first beat of a group that opens a segment leaves a few cycles earlier than that of a group
inside one, because it needs no group above it. The workload's tone map has segments of 64 groups,
so the testbench ends the span on a group at the same place in its segment as group 64 (a multiple
of 192 groups, the least common multiple of 12 and 64), inside the first report. Over groups 64 to
448 it reads 18.0, and the decoder writes the matrix store at exactly 18 cycles per group.

Recurrences
-----------

Two loops feed a result back into a later cycle, so extra pipeline stages lengthen them instead of
relieving them.

Rotation loop
~~~~~~~~~~~~~

At Nc = 1 the next step of a column comes one turn, 6 cycles, after the step before, so a result
must be written back within 6 cycles of its read. The loop has five stages, and the spare cycle
can retime the read multiplexer or the write-back if placement spreads the lane.

=====  =============  ==========================================================================
Cycle  Stage          Work
=====  =============  ==========================================================================
1      Read           the slot's working column, one of 24 in the lane, and its sines and cosines
2      Multiply 1     partial products of up to twelve 16 x 15 products, in carry-save form
3      Multiply 2     the products, summed in pairs
4      Add and round  ``rnd14`` with saturation
5      Write back     the column into its slot
6      Spare          kept for placement
=====  =============  ==========================================================================

Alignment loop
~~~~~~~~~~~~~~

Column c of a group is correlated with the aligned column c of the group before. The loop runs
from that aligned column through the whole alignment to the write-back of the new aligned column,
and it must close within the group interval, 18 cycles at ``LANES`` = 2. A column passes as two
halves, rows 0 and 1 and then rows 2 and 3, on consecutive cycles, and every sum is kept in
carry-save form until the CORDIC needs its sign.

==================================================================  ======
Stage                                                               Cycles
==================================================================  ======
Correlation products of rows 0 and 1                                1
Correlation products of rows 2 and 3                                1
Sum over the four rows                                              1
CORDIC half-plane fold with iteration 0                             1
CORDIC iterations 1 to 9, one per cycle                             9
Iterations 10 and 11 and rounding of theta                          1
Sine table lookup and choice of the derotation operands             1
Derotation products of rows 0 and 1                                 1
Rounding to 12 bits and write-back of rows 0 and 1                  1
Total                                                               17
==================================================================  ======

Rows 2 and 3 are written back a cycle later and forwarded to the next group's correlation, which
reads them a cycle after rows 0 and 1, so the loop closes at the first half. At ``LANES`` = 2 it
has one cycle to spare. At ``LANES`` = 3 the lanes would allow 12 cycles per group, so the
alignment would hold such a block at 17. If the loop had to close faster, the fallback would
correlate each column with the unaligned column of the group before and accumulate the angle per
column, which leaves only a 10-bit addition in the loop. It matches the defined alignment only up
to rounding, so the Arithmetic section and the reference model would change first.

Timing budgets
--------------

Budgets are worked at the SS corner (0.63 V, 100 C). The sign-off applies 5% early and late
derates to cells and nets, and 10% to an instance that has only a typical view. Flops become SDFH
cells at scan insertion, so the budgets use the SDFH figures from the kit's Liberty.

=================================================  ==============================  ===============
Cell (SS, LVT, 40 ps slews, 5.76 fF)               Clock to output                 Setup
=================================================  ==============================  ===============
``DFFHQNx1``                                       93 ps rising, 90 ps falling     11 ps
``SDFHx1``                                         94 ps rising, 92 ps falling     25 ps on D
``fakeram_256x128``, typical view only (estimate)  218 ps, 240 ps with 10% derate  50 ps each input
=================================================  ==============================  ===============

A stage between two flops of one clock has the following budget.

====================================================================================  ==========
Item                                                                                   ps
====================================================================================  ==========
Clock period                                                                           1041.6
Setup uncertainty                                                                      -30
Setup of the capturing ``SDFHx1``                                                      -25
Clock derate, 5% each way on about 250 ps of tree not shared by launch and capture     -25
Left for clock to output and logic, with the 5% data derate                            961.6
The same before derate (divided by 1.05)                                               916
Clock to output of the launching ``SDFHx1``                                            -94
Logic and wire                                                                         about 820
====================================================================================  ==========

You should therefore plan a stage for about 900 ps of logic and flop overhead, which is about
820 ps of logic and wire, and give a 16 x 15 multiply two stages. SLVT cells may be used on at
most 25% of instances, and hold buffers must stay under 8% of the cell area.

Macro paths
~~~~~~~~~~~

The macro's typical-only view says little about the SS corner, so read data is registered in the
``sram_256x128`` wrapper beside the macro. After the derated 240 ps, the path to that register
leaves about 700 ps of the stage as margin for the model (estimate). That register is why read
data arrives two cycles after the read.

The macro's inputs need 50 ps of setup, which leaves (1041.6 - 30 - 50 - 25) / 1.05 = 892 ps for
the launching flop, the BIST multiplexer in the wrapper and the route. They also need 50 ps of
hold at all corners, because the model has one view. A flop's clock to output at FF is about 30 to
45 ps, short of the 58 ps that the hold and its 8 ps uncertainty ask. Each of the 1,380 macro
inputs (138 on each macro) therefore gets one or two hold buffers, about 80 to 160 um2 or 1% of
the cell area (estimate), unless the macro clock arrives ahead of the launching flops, as the
Macro clocks section arranges.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers. An input has the period
less the outside delay, the uncertainty and its flop's setup, and an output has the period less
the outside delay and the uncertainty. Both are divided by 1.05 for the derate.

=============  ========================  =============  =================  ==========================
Interface      Clock                     Outside delay  Input to its flop  Output from its clock edge
=============  ========================  =============  =================  ==========================
Report stream  ``core_clk``              470 ps         492 ps             516 ps
Matrix stream  ``core_clk``              520 ps         444 ps             468 ps
Register port  ``reg_clk``               1.6 ns         2,148 ps           2,171 ps
Scan pins      scan clock of the chain   2.2 ns         2,500 ps           2,524 ps
=============  ========================  =============  =================  ==========================

After a clock to output of 94 ps, a report stream output keeps about 420 ps and a matrix stream
output about 375 ps for its route, so both streams are registered in flops under their pins.
``mtx_ready`` must reach the load enables of the 289 matrix output flops within 444 ps, so it
drives a buffer tree and no other logic. The register port and the scan pins have room to cross
the block. In shift and capture the other ports are held to 2.2 ns against ``scan_clk0``.

Clocks, resets and modes
------------------------

The constraints define six clocks and no others.

===============================  =================  ===========================  ===============
Clock                            Period             Uncertainty, setup and hold  Modes
===============================  =================  ===========================  ===============
``core_clk``                     1.0416 ns          30 ps, 8 ps                  func, bist
``reg_clk``                      4.0 ns             120 ps, 8 ps                 func, bist
``scan_clk0`` to ``scan_clk3``   5.0 ns             150 ps, 8 ps                 shift, capture
===============================  =================  ===========================  ===============

``core_clk`` and ``reg_clk`` are asynchronous to each other, and the four scan clocks are one
related group. In test mode each of the four phase trees of ``core_clk`` takes its scan clock
through a ``clock_mux`` at its root, selected by ``test_mode``. The ``reg_clk`` tree takes
``scan_clk0`` through a fifth ``clock_mux``, because the register port sits in the west stripe. In
functional mode the four phase trees are branches of one ``core_clk`` tree and are balanced as one.

The tree builder balances each tree below its ``clock_mux``, never the trees against each other.
In run ``cts-11`` the four phase trees reached their sinks at a mean of 583.9, 651.9, 611.0 and
637.5 ps at SS in functional mode, and in test mode the register tree came 250 ps before phase 0,
so paths between trees asked for hold buffers. Once the trees are built, the flow therefore puts a
chain of buffers ahead of a ``clock_mux`` input, which delays that tree in that mode only: in
functional mode the four phase trees are brought to the latest one's mean arrival, and in test
mode all five. A buffer adds about 26 ps at SS, so the means end within about half a buffer of
each other (run ``cts-15``: within 19.1 ps, from 67.9 ps in functional mode and 253.4 ps in test
mode).

Within a tree the builder balances the branches behind a clock gate against the free ones only
coarsely: at the tree stage of ``route-23``, before the step below, 80 of the 479 gates that drive
registers lay over 13 ps early against their tree's mean at SS, the worst by 51.8 ps.
Before the trees are balanced against each other, the flow therefore puts a chain of buffers
ahead of the clock pin of each gate whose registers' mean arrival at SS, in functional mode, lies
more than 13 ps before the mean of its tree, until it lies within that. A gated subtree that lies
late is reported and left as it is. The macros' own clock gates are placed by the macro clock
offset instead (section Macro clocks).

=======  ===========================  =====================================  ==================================================
Mode     Constraints                  Case analysis                          Clocks
=======  ===========================  =====================================  ==================================================
func     ``constraints/func.sdc``     ``test_mode`` 0, ``scan_enable`` 0     ``core_clk``, ``reg_clk``
bist     ``constraints/bist.sdc``     as func, BIST select register at 1     ``core_clk``, ``reg_clk``
shift    ``constraints/shift.sdc``    ``test_mode`` 1, ``scan_enable`` 1     scan clocks rising at 0, 625, 1250 and 1875 ps
capture  ``constraints/capture.sdc``  ``test_mode`` 1, ``scan_enable`` 0     scan clocks rising at 0, one pulsed in each cycle
=======  ===========================  =====================================  ==================================================

Paths between ``core_clk`` and ``reg_clk`` pass only through the handshakes and the two-flop
synchronizers. They are bounded by a maximum delay of one ``core_clk`` period, counted without
clock latency, and have no hold check. A handshake's data is stable before its request changes,
and the request takes more than a cycle of the receiving clock to pass its synchronizer, so that
bound keeps multi-bit values whole.

Clock gates
~~~~~~~~~~~

A ``clock_gate`` gates each working-matrix slot, each group of pipeline stages, the interpolator
registers and the BIST. Its enable is ORed with the domain's synchronized reset, so that a
synchronous reset reaches flops behind a closed gate, and its test enable is ``test_mode``, which
holds it open in shift and capture. The macro gates in ``sram_256x128`` are the exception. Their
test enable is tied low and their enable is the access, forced low while ``scan_enable`` is 1, so
the macros draw no clock current and see no cross-phase timing in shift. They take no reset,
because the macro needs none and a clock edge without ``ce_in`` corrupts the model's output.

Macro clocks
~~~~~~~~~~~~

Each macro's clock gate is placed on the phase tree of the stripe that holds most of the
macro's 128 read registers, and it is moved there at scan stitching with the flops. A read is
then timed within one scan clock in capture, where the 50 ps between different scan clocks would
otherwise fall on all 1,280 read-data bits. The tree builder gives a macro's gate a short branch
of its own. On the repaired tree of ``route-19`` the macro clock pins arrived 99 to 215 ps ahead
of their read registers at SS in functional mode, and in capture, where they hung on
``scan_clk0``, up to 240 ps ahead. The clock-tree stage therefore adds a chain of buffers ahead of each gate, until the
macro clock pin arrives d = 100 ps ahead of the mean arrival of its read registers at SS in
functional mode, within half a buffer step (about 13 ps). The chain scales with the tree, so d
is about 65 ps at FF (estimate, measured by the stage's report).

The offset shares the hold margin between the two sides of the macro. On the read side the
macro's clock to output is 196 ps (218 ps less the 10% derate) at every corner, because the model
has one view, so that side has margin to give. On the write side the macro asks 55 ps of hold
(50 ps and its derate), more than a flop's clock to output at FF. The table gives the margins
before any wire delay, with the read register's hold of 10 ps, 8 ps of uncertainty within a
clock and 50 ps between scan clocks, and the 5% derate on the unshared clock paths (about
650 ps at SS and 420 ps at FF, since the macro's branch leaves its tree near the root). Every
figure rests on the typical-only macro view and is an estimate.

============================================  ===================================================  ======  ======
Check                                         Basis, ps                                            SS      FF
============================================  ===================================================  ======  ======
Read hold, register on the macro's clock      196 - d - 10 - 8 - derate                            +45     +92
Read hold, register on another scan clock     196 - d - 10 - 50 - derate                           +3      +50
Write hold, register on the macro's clock     flop 60 or 30 + multiplexer 25 or 15 + d - 55 - 8    +89     +26
                                              - derate
Write hold, register on another scan clock    as above with 50 in place of 8                       +47     -16
Write setup at SS                             (1041.6 - 30 - 55 - d - 25) / 1.05                   792
Read setup at SS                              1041.6 - 30 - 240 + d - 25 - 25, for the wire        822
============================================  ===================================================  ======  ======

Only the write pins fed from another stripe's registers may still need a hold buffer at FF, in
place of the one or two on each of the 1,380 macro inputs that the Macro paths section counted,
and the read data needs none. A stripe boundary can fall inside a pin channel, so some of a
macro's read registers can be on another scan clock than the macro. Those take the second row
and may need a buffer at SS. The macro takes the scan clock of its read registers' stripe in
capture. In shift the macro clocks are held off by ``scan_enable`` through the gate's enable,
and not by ``test_mode``, so the shift constraints' exception on the clock gates' enable
checks holds for the macro gates for that reason.

Resets
~~~~~~

Each reset pin is synchronized in its domain's clock by ``reset_sync``, three flops with synchronous
assertion, since the kit's scan flops have no asynchronous reset. Other flops have a synchronous
reset or none. The minimum reset length is set by the register port reset, which must also bring
the START and BIST handshakes through the core to idle. The table takes 4.0 ns for ``reg_clk``,
1.04 ns for ``core_clk``, and three cycles for a synchronizer to pass a change.

=============================================================================  =================  =====
Register port reset                                                            Cycles             ns
=============================================================================  =================  =====
Catching the pin's edge, two synchronizer flops and the reset pipeline flop    4 of ``reg_clk``   16.0
Clock-gate latch and the edge that resets the gated flops                      1 of ``reg_clk``   4.0
Request low through the core's synchronizer                                    3 of ``core_clk``  3.1
Core drops its acknowledge                                                     1 of ``core_clk``  1.0
Acknowledge low through the register side's synchronizer                       3 of ``reg_clk``   12.0
Total                                                                                             36.1
=============================================================================  =================  =====

A core reset needs five ``core_clk`` cycles in the core, three ``reg_clk`` cycles for the
register port to see CORE_RESET, one to cancel its request, and three ``core_clk`` cycles for the
request to fall at the core, 24.3 ns in all. The 40 ns minimum covers the longer case with one
``reg_clk`` cycle to spare.

Shift and repair constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SDFH cells keep an unconditional check from CLK to D, and its ICG cells one from CLK to
ENA. Case analysis does not remove them, so in shift a functional path from one stripe to the next
would be timed against 625 ps and fail. The shift constraints therefore disable the CLK to D
checks of the scan flops, because ``scan_enable`` at 1 selects SI, and the CLK to ENA checks of the
clock gates, because ``test_mode`` at 1 holds them open. Each exception carries its reason, and
the chains and the scan ports stay timed.

The flow repairs against one merged SDC, with all six clocks, ``test_mode`` and ``scan_enable``
left free, and the functional and scan clocks physically exclusive. Hold is then repaired for all
four modes in one pass. Sign-off reads the four mode constraints.

Timing closure
~~~~~~~~~~~~~~

The flow closes timing before detailed routing, on the global route's estimate with layer values
calibrated against extraction and with 10 ps more hold uncertainty between scan clocks than
sign-off takes, because the estimate cannot see the error between two separate scan clock trunks
(run records Hold correlation between global route and sign-off, and Trial route of route-21 and
its timing). Its repairs keep 20 ps of setup slack, and hold repair puts no buffer where it would
leave less. Every hold repair at global route is followed by a slew repair with the flow's margins.
Clock sinks over 45 ps of slew at TT get their own buffer at the same stage, except the macro clock
pins, each driven alone by its own clock gate beside it. The repairs' cells are then legalized and
routed, and slew is read and repaired once more. A detailed route starts only when that view shows
no miss. The ECO stage on the routed block is for a change of a few cells: its detailed route runs
every region of the die in each iteration, so an ECO of thousands of cells costs a full route (run
record ECO routing on route-19).

Scan
----

Scan flops are swapped in after floorplanning and stitched by location after global placement.
Sorted by x, they are cut into four vertical stripes of equal count, each with four chains.

==============================  ====================================================================
Item                            Value
==============================  ====================================================================
Chains                          16, of equal length within one flop, four in each stripe
Stripes                         4, of equal flop count, phase 0 in the west and phase 3 in the east
Shift edges in the 5 ns period  ``scan_clk0`` to ``scan_clk3`` rising at 0, 625, 1250 and 1875 ps
Scan flops on one phase         at most 26%
Chain lengths                   within 2% of each other
Flops per chain                 about 1,500 of about 24,000 (estimate)
==============================  ====================================================================

The four rising edges are 625 ps apart and spread over half the period, so each edge switches a
quarter of the scan flops and the tester's supply current stays within its limit. A clock gate
whose flops fall in two stripes is cloned before clock tree synthesis, one copy per stripe with
the same enable on that stripe's tree, so that each flop is clocked by the phase of its chain. The
SDFH cells have only a QN output, so each flop in a chain inverts the bit it passes on. You find
the length, phase and inversion of each chain in the chain and stagger description that the flow
writes.

Capture
~~~~~~~

The test controller must pulse only one scan clock in each capture cycle and hold the other three
low. Capture in phase on four separate pins would rely on the SoC delivering the four edges within
the 8 ps hold uncertainty, and would clock all scan flops at once. The capture constraints still
time the four clocks rising together at 0, with 50 ps of hold uncertainty between different
scan clocks in place of the 8 ps within one clock.

Floorplan
---------

The core is a rectangle of about 3:2, long side north, sized for 53% utilization (cells, taps and
macros over the core area). The cell area is estimated as follows.

=======================================  =================================================================  ===============
Part                                     Basis (estimate)                                                    um2
=======================================  =================================================================  ===============
Rotation lanes                           13,400 bits, of which 6,144 working matrix, 4,320 slot angles       4,880
Phase alignment                          3,000 bits, with the column held through the loop                   1,090
Interpolator                             2,300 bits, two groups and the output pair                          840
Report buffer and matrix store           2,700 bits, read registers of ten macros, two captured formats      980
Register port                            1,050 bits, format, held copy and snapshots                         380
Dequantizer, scheduler, ingest and BIST  1,400 bits                                                          510
Multipliers                              24 of 16 x 15 at 70 um2, 32 of 12 x 12 and 15 x 12 at 45 um2        3,120
Read multiplexers                        24 columns of 128 bits in each lane, slot angles, groups            1,200
Other logic                              adders, CORDIC, two sine tables, interpolation, control             2,500
Cells                                    23,850 flops as ``SDFHx1`` (0.3645 um2) and the logic above         15,500
Cells with repair and tree               plus 8 to 24%                                                       16,740 to 19,220
=======================================  =================================================================  ===============

With 14,045 um2 of macros and about 300 um2 of taps, 53% utilization asks for 58,700 to
63,300 um2, a 3:2 core of 297 x 198 to 308 x 206 um. The first floorplan is therefore near
300 x 200 um, and the same estimate gives about 75,000 placed instances. The outline is fixed
from the cell area of the first synthesis.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6c091e2. After freeze an RTL change needs a reason from a report, a
review finding or a failing test, and the commit that makes it states that reason. The measured
areas of the frozen RTL, from run ``place-06`` after detailed placement and run ``cts-08`` after
the clock tree and its repair, are as follows.

=================================================  ==============  ==============
Part                                               place-06 (um2)  cts-08 (um2)
=================================================  ==============  ==============
Standard cells                                     22,329          24,756
Taps                                               262             262
Macros                                             14,045          14,045
Core at 53% of cells, taps and macros              69,125          73,704
Committed core, 328.64 x 218.97 um                 71,963          71,963
Utilization of the committed core                  50.9%           54.3%
=================================================  ==============  ==============

At 53% after detailed placement the core would be 322.0 x 214.7 um at 3:2. The committed
outline is 2% larger in each direction and is kept, because the tree and hold repair raise the
utilization to 54.3%, and at 53% after the tree the core would be 332.5 x 221.7 um.

Changes after freeze
^^^^^^^^^^^^^^^^^^^^

- Write-data select of the matrix store. The alignment's store write enable drove the 768
  write-data multiplexers of the six matrix-store macros from one register, through a buffer tree
  across the macro row. That path failed setup by 117 ps after repair at global route
  (``grt-07``) and by 620 ps at SS in func and bist at sign-off of the trial route
  (``route-10``). Each macro's multiplexer now has its own copy of the enable, a register loaded
  from the enable's next value and reset with it, so that every copy equals the enable in every
  cycle; an assertion in the matrix store checks this in the bench. The copies carry a keep
  attribute, since synthesis otherwise merges equal registers. Six registers are added. In run
  ``cts-11`` setup at SS after the tree and its repair is -0.4 ps on two alignment-internal
  endpoints, against -29.2 ps on the write path in ``cts-09``.
- Store write enable kept (commit dc41b24). Synthesis merged the enable's own register with its
  six copies, so the final netlist of ``route-15`` had no register of that name, one copy drove
  the enable's other loads, and sign-off's RTL match failed on every register that the enable
  feeds (2,712 of 25,997). The enable now has an ``always_ff`` of its own with the keep attribute;
  its function is unchanged. The RTL match passes on the synthesized netlist (run record RTL
  match: the store write enable merged away).
- CORDIC steps' adders as ``carry_add`` modules (commit e21099f). Synthesized again, the flattened
  adders of a CORDIC step came out as a ripple chain 1,171 ps deep at SS, and placement missed
  setup by 181.6 ps on 116 alignment endpoints (``place-17a``). Each step's x and y adders are
  now ``carry_add`` instances, 18 in all, mapped for their own depth as the lanes' and the
  alignment's final adders are; placement then meets setup at SS with 43.3 ps to spare
  (``place-17``, run record CORDIC steps' adders kept whole).
- Event toggles reset by the register port reset. The register port's event toggles in
  ``core_clk`` had no reset at first, so the four-state reset simulation of the final netlist left
  EVENTS and ``reg_irq`` unknown. They are cleared by the register port reset, brought into
  ``core_clk`` by a two-flop synchronizer from the register side's own reset, so a toggle changes
  in a reset only while the register side is already in reset and holds EVENTS clear. The core
  reset leaves them, so it can never raise an event by itself, whatever the delays of the
  crossings. An assertion checks that the toggles change only with an event or that reset
  (commit 3c22c9b). Clearing them by the core reset instead relied on the register side seeing
  CORE_RESET before the cleared toggle, which no constraint held.
- Expected word of the memory BIST registered. At sign-off of ``route-19`` the only setup miss
  in func and bist was -5.6 ps at SS, from the BIST's polarity tag through the XOR that forms
  the expected word and the compare of ten macros into ``mismatch_q[0]``: the tag drove all 1,280
  compare gates through a buffer tree, and an INVx2 on that tree switched at 0.23 ns. The
  expected word is now a 128-bit register, loaded from the tags' first stage in the cycle in
  which the second stage used to be loaded, so that it equals the old combinational word in
  every cycle and the compare starts at a register. The tags' second stages are gone, and 128
  registers are added. The bench passes unchanged on the changed RTL, and the mutant check
  caught 28 of 30 and 17 of 20 in control logic, as before.
- STATUS while a report is held (commits 3c22c9b and a2dd5ac). OUTPUT_BUSY came from the
  interpolator's phase alone, which is idle between two reports, so STATUS could read idle while
  the next report's groups waited in the matrix store or in the interpolator's group window,
  whose ring slots are released when their read is granted. It is now high while a report is
  being sent, a group is reserved by the window, or the matrix store holds a group. In the cycle
  after a report's last beat ingest has disarmed and the bank is not yet full, so INGEST_ARMED
  and DECODE_BUSY now both take that cycle, and the bits overlap by a cycle at every handover,
  since they cross in separate synchronizers. The bench's registers run reads STATUS between
  such reports and after single reports, and fails without the changes.
- Assertion enable (commit 3c22c9b). The design assertions were guarded by the reset alone, and
  in test mode the scan clocks run the functional logic, so an assertion fired when test mode
  was entered during traffic. A ``check_enable`` turns them off while ``test_mode`` is high and
  until the core reset after it has acted. Only assertions read it, so synthesis removes it and
  the netlist does not change. The bench's shift run enters test mode during a report.

Macro row
~~~~~~~~~

The ten macros stand upright in one row, flush with the south core edge, in R0 and MY only,
because their pins are on M4 along one long edge. They are paired face to face, MY on the west and
R0 on the east of each pair, so each pair shares an 18 um pin channel. The report buffer's four
macros are in the west and the matrix store's six in the east. The row is
10 x 16.72 + 5 x 18 = 257 um wide and 84 um tall. Each channel carries 2 x 267 = 534 macro pins
north on M3, M5 and M7, which together give 64 tracks per um. The pins need about 8.3 um of
tracks, so an 18 um channel is under half used before its power straps. The full route of run
``route-12`` left all of its last violations in the middle matrix-store channel, where the placer
had put 7,179 cells (run record First full detailed route). Channels of 24 um with the logic in
them capped, tried with every cell padded by a site, failed detailed placement (run record Wider
pin channels with capped logic), so the row keeps its 18 um channels for now.

The logic regions follow the data flow from the report pins through the macros and back to the
matrix pins. Ingest sits in the north-west under the report stream pins, the dequantizer and the
scheduler above the report buffer, the lanes in the centre, the alignment above the west end of
the matrix store, and the interpolator with the matrix output flops in the north-east under the
matrix stream pins. The register port, the BIST control and the test logic sit along the west
edge, and the wrapper logic of each macro in its channel. Soft placement blockages cover the north
mouth of each channel, where the 384-bit read and the macro pins meet the logic above, so that
only repair buffers go there.

The north edge carries the 421 pins of both streams in the modem fabric channel's order, from west
to east ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data[0]`` to ``[127]``, then
``mtx_valid``, ``mtx_ready``, ``mtx_last``, ``mtx_beat``, ``mtx_index``, ``mtx_snr`` and
``mtx_data[0]`` to ``[255]``. The west edge carries the other 116 pins, which are the clock and
reset pins, the register port and the test pins. Signals route on M1 to M7, and M8 and M9 carry
only power.

Power and IR drop
-----------------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps over the logic, and an M8 and
M9 mesh under the bumps. M5 straps also cross every macro to reach its M4 supply pins, and sparse
M7 straps join M6 to M8. The bumps form one array on a 50 um pitch over the whole block, with VDD
and VSS alternating in both directions, so every neighbour of a bump is on the other rail. Over the
328.6 x 219.0 um core the array has 24 sites, 12 a rail, centred at 25 + 50i and 25 + 50j um in die
coordinates. Sign-off feeds each rail where its 16 um square pads land on its M9 straps, which is
two straps under each VDD pad and one under each VSS pad.

Static IR drop is judged at the typical corner's 0.7 V in two runs. The functional run allows 2.4%
at the sustained workload, which is the 3% limit at 1.25 times that power, since the drop is linear
in current.

=====  =================  =====  ============
Run    Workload           Limit  Drop allowed
=====  =================  =====  ============
func   ``test=workload``  2.4%   16.8 mV
shift  ``test=shift``     3.0%   21.0 mV
=====  =================  =====  ============

Each macro is counted at 5 mW at one access per cycle. Its Liberty clock energy is 1.345 pJ on
each clock edge, about 2.6 mW at 960 MHz (typical-only model), and 2.5 mW is added to each macro.
The workload's power is estimated as follows.

================================================================================  ============
Part                                                                               mW (estimate)
================================================================================  ============
Ten macros, 2.5 mW added to each                                                   25.0
Macro clock energy at about 0.5 accesses per cycle over the ten                    1.3
Macro leakage, 0.13 mW each                                                        1.3
Flop clock pins, about 6,000 flops clocked in an average cycle at about 1 fJ       5.8
Clock tree and gates                                                               5
Data in flops and logic, mostly the lane multipliers                               20
Total                                                                              about 58
================================================================================  ============

Over a 300 x 200 um core that is about 1.0 W/mm2, or 1.2 W/mm2 and about 9 mA per bump at 1.25
times the power. The macro row is the densest part, near 1.3 W/mm2 over 257 x 84 um. In shift the
logic's clock gates are open, but the clocks run at 200 MHz and the macros are stopped, so the
shift power is estimated near 15 mW.
