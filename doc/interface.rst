Triglav-BFD interface
=====================

Triglav-BFD takes a station's compressed beamforming report on a 128-bit stream and returns a
steering matrix for every subcarrier on a 256-bit stream. Software programs the report format
through the register port, writes START, and sends the report. This page gives everything that
is seen at the ports and in the registers. The arithmetic that produces the matrices is given
in the Arithmetic section of the Triglav-BFD plan, and the reference model in ``model/`` follows
it bit for bit.

Ports
-----

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 960 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rpt_data``
     - in
     - 128
     - core_clk
     - Report beat, bits packed LSB first
   * - ``rpt_valid``
     - in
     - 1
     - core_clk
     - Beat valid
   * - ``rpt_last``
     - in
     - 1
     - core_clk
     - Last beat of a report
   * - ``rpt_ready``
     - out
     - 1
     - core_clk
     - Beat accepted when high with ``rpt_valid``
   * - ``mtx_data``
     - out
     - 256
     - core_clk
     - One third of a tone pair
   * - ``mtx_index``
     - out
     - 13
     - core_clk
     - Tone index, two's complement
   * - ``mtx_beat``
     - out
     - 2
     - core_clk
     - Beat number in the pair (0, 1, 2)
   * - ``mtx_snr``
     - out
     - 16
     - core_clk
     - Delta SNR of the tone's group, 4 bits per stream
   * - ``mtx_last``
     - out
     - 1
     - core_clk
     - Last beat of a report
   * - ``mtx_valid``
     - out
     - 1
     - core_clk
     - Beat valid
   * - ``mtx_ready``
     - in
     - 1
     - core_clk
     - Beat taken when high with ``mtx_valid``
   * - ``reg_clk``
     - in
     - 1
     - 
     - Register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Access request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - Interrupt, high while an enabled event is pending
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects the scan clocks and holds every clock gate open
   * - ``scan_enable``
     - in
     - 1
     - static in a pattern
     - Shifts the scan chains
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - 
     - Shift and capture clocks, 200 MHz, one per phase
   * - ``scan_in``
     - in
     - 16
     - scan_clk of the chain
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk of the chain
     - Chain outputs, low while ``test_mode`` is 0

Report stream
-------------

A beat is transferred in every ``core_clk`` cycle in which ``rpt_valid`` and ``rpt_ready`` are
both high. ``rpt_data`` and ``rpt_last`` must be held while ``rpt_valid`` is high and
``rpt_ready`` is low. ``rpt_valid`` may fall before its beat is taken. ``rpt_ready`` is high
only while ingest is armed by START and a report bank is free, and while a malformed report is
being discarded (see below). A bank is free again once its report's last beat has been sent and
the decoder has read the report's last group. ``rpt_ready`` is low while the core is in reset
or in memory BIST.

Report format
~~~~~~~~~~~~~

A report is one bit string, filled into beats from bit 0 of beat 0 upwards, so bit ``n`` of the
report is bit ``n mod 128`` of beat ``n / 128``. Each field is packed with its least significant
bit first. Bits after the last field in the last beat are ignored.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
     - Bits
   * - Average SNR
     - one byte per stream, stream 1 first
     - 8 x Nc
   * - Angles
     - for each group in order, its angles in the order below
     - Ng_groups x A
   * - Delta SNR (MU only)
     - for each group in order, 4 bits per stream, stream 1 first
     - Ng_groups x 4 x Nc

The angle order of one group, and the count of each kind, depend on Nc.

.. list-table::
   :header-rows: 1

   * - Nc
     - Angles in order
     - Count of phi, psi
   * - 1
     - phi11 phi21 phi31 psi21 psi31 psi41
     - 3, 3
   * - 2
     - as Nc = 1, then phi22 phi32 psi32 psi42
     - 5, 5
   * - 3, 4
     - as Nc = 2, then phi33 psi43
     - 6, 6

Each phi has b_phi bits and each psi b_psi bits, set by the codebook, so
A = n_phi x b_phi + n_psi x b_psi.

.. list-table::
   :header-rows: 1

   * - CODEBOOK
     - Feedback
     - b_psi
     - b_phi
     - Delta SNR section
   * - 0
     - SU
     - 2
     - 4
     - no
   * - 1
     - SU
     - 4
     - 6
     - no
   * - 2
     - MU
     - 5
     - 7
     - yes
   * - 3
     - MU
     - 7
     - 9
     - yes

The expected length of a report is E = ceil(L / 128) beats, where L is the total of the three
sections. A 4x4 MU report of 512 groups with CODEBOOK 3 has L = 57,376 bits and E = 449 beats.
The delta SNR of stream s (1 to Nc) of a group is a 4-bit two's complement value.

Malformed reports
~~~~~~~~~~~~~~~~~

Ingest closes a report at the beat that carries ``rpt_last``. If that beat is not beat E - 1,
the report is malformed. A report whose ``rpt_last`` comes early is closed at once. A report
that reaches beat E - 1 without ``rpt_last`` keeps ``rpt_ready`` high, and later beats are
accepted and discarded up to and including the one with ``rpt_last``. In both cases the report
is not decoded and produces no output, its bank is freed, and REPORTS_DROPPED counts it. Ingest
is disarmed after every report, good or malformed, so each report needs its own START.

Matrix stream
-------------

The output is a sequence of tones, each a 4 x 4 matrix of 12-bit complex elements. A beat is
transferred in every cycle in which ``mtx_valid`` and ``mtx_ready`` are both high. While
``mtx_valid`` is high and ``mtx_ready`` is low, every output holds its value. With
``mtx_ready`` held high and the groups stored, the block gives two tones every three cycles
within a segment. It idles only where a segment or a report begins: from the beat before the
first beat of the segment's first tone to the first beat of the seventh tone counted from that
one, or to the report's last beat if that comes first. Counting each idle cycle at the latest
segment start before it, a later segment of a report brings at most 8 idle cycles, and the first
segment of a report at most 16 after the last beat of the report before it. Each group that no
data tone reads adds at most 3 idle cycles where the next segment or report begins.

A tone is 384 bits. Element (row r, column c), with r and c from 0 to 3, is element
e = 4c + r, and occupies bits 24e to 24e + 23: the in-phase part in bits 24e to 24e + 11 and
the quadrature part in bits 24e + 12 to 24e + 23, each two's complement with 1.0 at 1024.
Columns c >= Nc are zero. Tones are sent in pairs (A, B), A first in tone order. The pair is
the 768-bit word {B, A}, and beat k carries its bits 256k to 256k + 255.

.. list-table::
   :header-rows: 1

   * - ``mtx_beat``
     - ``mtx_data``
     - ``mtx_index`` and ``mtx_snr``
   * - 0
     - tone A bits 0 to 255
     - tone A
   * - 1
     - tone A bits 256 to 383, then tone B bits 0 to 127
     - tone A
   * - 2
     - tone B bits 128 to 383
     - tone B

``mtx_snr`` carries the delta SNR of the tone's group (defined under Tone map), stream s in
bits 4(s - 1) to 4s - 1, zero for streams above Nc and for SU reports. ``mtx_last`` is high on
beat 2 of the last pair of a report and low on every other beat. Reports come out in the order
in which they were received intact.

Tone map
~~~~~~~~

The tone map has up to eight segments, each a run of feedback groups with an even spacing of
Ng tones and a run of data tones that the groups cover. The standard's gaps (at DC, and at the
centre and edges of each 80 MHz segment) therefore fall between segments. Segments with
GROUPS = 0 are skipped. The groups of the report are dealt to the used segments in register
order, so segment k holds groups G_k to G_k + n_k - 1, where n_k is its GROUPS and G_k is the
sum of GROUPS over the segments before it.

Within segment k, group G_k + j has feedback tone f_k + j x Ng, where f_k is the segment's
feedback FIRST_TONE. Its data tones run from the data FIRST_TONE to LAST_TONE of the segment,
every tone included, and are sent in that order, segment 0 first. Tones are 13-bit two's
complement, and LAST_TONE >= FIRST_TONE compares them signed. A data tone t is given the matrix

* of group G_k if t <= f_k,
* of group G_k + n_k - 1 if t >= f_k + (n_k - 1) x Ng,
* otherwise interpolated between groups G_k + j and G_k + j + 1, where
  j = floor((t - f_k) / Ng), as the plan's Arithmetic section gives.

The tone's group, whose delta SNR goes out with it, is G_k, G_k + n_k - 1 or G_k + j in the
three cases. Groups after the last one that a data tone reads are still decoded after the
report's last beat, at the decoding rate, and DECODE_BUSY stays set meanwhile.

Register port
-------------

An access is a request held by the initiator and acknowledged by the block. The initiator
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four until
it sees ``reg_ack``. The access takes place in the cycle in which ``reg_req`` and ``reg_ack``
are both high. ``reg_ack`` is high for exactly one cycle, the cycle after the block sees the
request, so an access takes two cycles. For a read, ``reg_rdata`` is valid in that cycle. The
initiator may keep ``reg_req`` high to start the next access in the following cycle, with the
new address and data. ``reg_ack`` stays low while the register port is in reset.

Registers
~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as zero and ignore writes. Unlisted bits
read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - W
     - 
     - bit 0 START, bit 1 BIST_START (write 1 to act; reads zero)
   * - 0x01
     - FORMAT
     - RW
     - 0
     - [2:0] NC, [4] NG16 (0: Ng = 4, 1: Ng = 16), [9:8] CODEBOOK, [25:16] GROUPS
   * - 0x02
     - STATUS
     - RO
     - 
     - see below
   * - 0x03
     - EVENTS
     - RW1C
     - 0
     - [0] REPORT_DONE, [1] REPORT_DROPPED, [2] START_REFUSED, [3] FORMAT_ERROR,
       [4] BIST_DONE, [5] BIST_REFUSED
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - one enable per EVENTS bit
   * - 0x05
     - REPORT_COUNT
     - RO
     - 0
     - [15:0] REPORTS_DONE, [31:16] REPORTS_DROPPED
   * - 0x06
     - BIST_RESULT
     - RO
     - 0
     - [9:0] FAIL_MAP, [16] DONE, [17] FAIL
   * - 0x07
     - AVG_SNR
     - RO
     - 0
     - average SNR byte of stream s in bits 8(s - 1) to 8s - 1
   * - 0x10 + 2k
     - SEGMENT_k_FEEDBACK
     - RW
     - 0
     - [12:0] FIRST_TONE, [25:16] GROUPS, for k = 0 to 7
   * - 0x11 + 2k
     - SEGMENT_k_DATA
     - RW
     - 0
     - [12:0] FIRST_TONE, [28:16] LAST_TONE, for k = 0 to 7

STATUS bits are each synchronized from the core on their own, and can lag the core by up to
three ``reg_clk`` cycles. A report passes from INGEST_ARMED to DECODE_BUSY to OUTPUT_BUSY with a
``core_clk`` cycle in which both bits are high, so STATUS never reads idle while the block holds
a report, and START_PENDING stays set until INGEST_ARMED shows.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - High while
   * - 0
     - START_PENDING
     - a START is being passed to the core
   * - 1
     - BIST_PENDING
     - a BIST_START is being passed to the core
   * - 2
     - CORE_RESET
     - the core is in reset
   * - 3
     - INGEST_ARMED
     - ingest is armed and waiting for or receiving a report
   * - 4
     - DECODE_BUSY
     - a report bank is full, or groups are in the lanes or the alignment
   * - 5
     - OUTPUT_BUSY
     - the matrix store holds groups, or the output is sending a report
   * - 6
     - BIST_RUNNING
     - the memory BIST is running

REPORT_COUNT, BIST_RESULT and AVG_SNR are snapshots of core registers. The register port takes
new snapshots continuously, and a read returns the latest one, never a mix of two. REPORTS_DONE
counts reports whose last beat has been sent, and both counts
wrap at 65,536. AVG_SNR is that of the last report received intact, with zero for streams above its Nc. A dropped report leaves it unchanged. FAIL_MAP bit i is set when
macro i failed the BIST: bits 0 to 3 are the report buffer's macros 0 to 3, bits 4 to 9 the
matrix store's macros 0 to 5. DONE is set at the end of a BIST run and FAIL when any FAIL_MAP
bit is set. A BIST start clears all three.

An EVENTS bit is set by its event and cleared by writing 1 to it. REPORT_DONE is raised when a
report's last beat has been sent, and REPORT_DROPPED when a malformed report is closed. A write
that clears a bit and its event in the same cycle leave the bit set. ``reg_irq`` is high while any
bit of EVENTS AND IRQ_ENABLE is set, from the cycle after the bit is set.

At the rated clocks an event of the core is set in EVENTS within 8 ``core_clk`` and 4 ``reg_clk``
cycles of its cause at the ports, START_PENDING and BIST_PENDING clear within 16 ``reg_clk``
cycles of the write unless a core reset meets the handshake, and a snapshot is at most 13
``reg_clk`` cycles old when it is read.

START
~~~~~

A write of 1 to CONTROL.START checks the format registers in the register clock. The
format is valid when NC is 1 to 4, GROUPS is 1 to 512, the GROUPS of the segments add up to
GROUPS, every segment with GROUPS above zero has LAST_TONE >= FIRST_TONE in its data register,
and the data tones of those segments add up to an even number.

A valid START copies the format into a held register, sets STATUS.START_PENDING, and passes the
request to the core by a four-phase handshake. The core takes the request when ingest is
disarmed and no BIST is running: it captures the held format and arms ingest. Otherwise it
refuses the request and START_REFUSED is raised. START_PENDING clears once the handshake is
complete. A START written while START_PENDING is set, or while STATUS.CORE_RESET is set, is
refused at once with START_REFUSED. The format is checked first, so an invalid format raises
FORMAT_ERROR alone, even while START_PENDING or CORE_RESET is set. FORMAT and segment registers
may be rewritten as soon as the START has been written, because the held copy is what the core
captures.

The format that a report is decoded with is the one captured at its START. Software can send
the next START as soon as STATUS.INGEST_ARMED falls, while earlier reports are still decoding.

Memory BIST
~~~~~~~~~~~

A write of 1 to CONTROL.BIST_START is passed to the core by its own handshake, with
STATUS.BIST_PENDING set meanwhile. The core runs the BIST only when the block is empty: ingest
disarmed, both report banks free, no group in the lanes or the alignment, the matrix store empty
and the output idle. Otherwise it refuses, and BIST_REFUSED is raised. A BIST_START written
while BIST_PENDING or CORE_RESET is set is refused at once.

The BIST runs March C- on all ten macros at once, for each of eight data backgrounds of the
128-bit word: all zeros, then alternating runs of 1, 2, 4, 8, 16, 32 and 64 bits (bit i is
(i / run) mod 2). March C- is

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

where 0 is the background and 1 its complement, up counts addresses from 0 to 255 and down
from 255 to 0. A run takes 8 x 10 x 256 operations and about 20,500 ``core_clk`` cycles. During a
run ``rpt_ready`` and ``mtx_valid`` stay low, STATUS.BIST_RUNNING is set, and START is refused.
At its end BIST_RESULT is updated and BIST_DONE is raised. The memories' contents are lost.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ingest write, dequantizer read and delta SNR read on one report bank
     - Ingest writes only the bank that it fills, which no reader uses. The dequantizer is served
       first and the delta SNR read waits. Neither changes what is output, only when.
   * - Write and read of the matrix store on one macro
     - The write is served first and the read waits a cycle.
   * - Matrix store full
     - A group leaves the lanes only when a ring slot is reserved for it, so groups wait in the
       lanes. No group is overwritten before it has been output, however long ``mtx_ready`` is
       low.
   * - Register accesses during a START handshake
     - Served as usual. FORMAT and segment writes do not change the held copy.
   * - Register accesses during BIST
     - Served as usual. START and BIST_START are refused.
   * - BIST_START while a report is anywhere in the block
     - Refused with BIST_REFUSED; the report continues.
   * - START while ingest is armed
     - Refused with START_REFUSED; the armed format stays.
   * - START and BIST_START in one write
     - When either alone would be taken, one of them is taken and the other is refused with its
       event. Which one is taken is not defined.
   * - START or BIST_START while the core is in reset
     - Refused with START_REFUSED or BIST_REFUSED. A request already passed to the core when
       its reset begins is dropped, raises the same event, and is never taken after the reset.

Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized in its own clock, and
each clears its own domain alone, except that the register port reset also clears the event
toggles that the register port keeps in ``core_clk``. Each must be held low for at least 40 ns. That covers the
two-flop synchronizer, the reset pipeline and the clock-gate latch of its own domain, and one
full handshake round trip through the other domain's synchronizers, so that both handshakes
between the domains are idle when the reset ends. ``core_clk`` and ``reg_clk`` may have any
phase, and may run slower than 960 MHz and 250 MHz. With a slower clock each reset must also
last 8 cycles of its own clock and 4 of the other, and latencies given in cycles hold at the
rated clocks only. The logic enters reset within four cycles of its own clock after the pin
falls, and leaves it within four cycles after the pin rises. Every
statement below about outputs in reset holds from the fourth edge after the pin falls, and no
port accepts a transfer before the fourth edge after the pin rises.

Core reset
~~~~~~~~~~

While the core is in reset, ``rpt_ready`` and ``mtx_valid`` are low. The reset disarms ingest,
frees both banks, empties the lanes, the alignment and the matrix store, stops the output,
stops the BIST, and clears REPORT_COUNT, BIST_RESULT and AVG_SNR. A report that is being
received is lost, and the sender must start it again after a new START. The register port
keeps every register and its events. It shows CORE_RESET in STATUS, and refuses START and
BIST_START until the core has left reset. A request in flight is dropped as given above. An
event that the core raises less than one ``reg_clk`` cycle before its reset begins may be lost,
as the register port ignores the core's events from the cycle in which it sees CORE_RESET.

Register port reset
~~~~~~~~~~~~~~~~~~~

While the register port is in reset, ``reg_ack`` and ``reg_irq`` are low. The reset clears
FORMAT, the segment registers, EVENTS and IRQ_ENABLE, and drops any START or BIST request that
the core has not taken. REPORT_COUNT, BIST_RESULT and AVG_SNR read zero until the first snapshot
after the reset. The core carries on with what it holds: a report that is armed, received,
decoding or being output completes, and its events are lost if they fall in the reset or
within three ``core_clk`` cycles after it. The held format copy has no reset, so the core
captures either the whole format of a START in flight or none of it.

Test mode
---------

With ``test_mode`` high, each of the four core clock trees takes its scan clock, the register
clock tree takes ``scan_clk0``, and every clock gate of the logic is held open. The macros' own
gates are not forced open, and they stay closed while ``scan_enable`` is high. ``scan_enable`` high shifts
the 16 chains and stops the macros' clocks. The chains, their lengths and phases, and the
timing that the test controller must give the four scan clocks are listed in the chain and
stagger description that the flow writes from the final netlist. After test mode, both resets
must be applied before functional use.
