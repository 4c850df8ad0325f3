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
     - correlate, CORDIC angle, derotate, one column per cycle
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
``triglav_pkg``.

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
     - one-cycle pulse: the last beat of that report has been sent; the bank is freed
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
