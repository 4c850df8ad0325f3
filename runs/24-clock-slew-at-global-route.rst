Clock slew at global route: leaf drivers, macro clock gates, sink clusters and early port registers
=====================================================================================================

Trials that decide the clock-tree stage of the next full route. Sign-off of ``route-17`` failed
its clock slew check on 90 clock pins at TT (worst 144.6 ps at an alignment ``aligned_rows``
register, limit 60 ps) and its port skew check on 14 core_clk port registers at SS (worst
``u_interpolator/mtx_snr[10]``, 53.7 ps before the mean arrival, limit 52.1 ps). Each trial ran
in a scratch folder of its own, from the stage databases of ``route-18`` (the flow of commit
b4e34a0, run by ``make flow-final`` beside them), by hand with the flow's ``make`` command line,
two or three threads. Clock slew was read by a script of these trials: the slew at every
register and macro clock pin and at the input of every tree buffer, the larger of the slow and
fast corners loaded in the flow, with the parasitics of the stage (``get_property slew_max``).
It is not sign-off's measure, which reads extracted parasitics at TT; the trials compare with
each other only.

Where the slew comes from
-------------------------

``ctsB`` is ``route-18``'s own tree (``4_cts.odb``, after the stage's repair) taken through
global routing without repair. At global route 352 clock pins are over 60 ps at SS, 109 over
100 ps. Apart from the ten macro clock pins (234 to 293 ps), the worst are ``aligned_rows``
registers of ``g_column[2].g_half[1]``, up to 227.6 ps (the five listed are all on one leaf net).
That leaf net, read from the database:

.. code-block:: text

   net clknet_2_2__leaf_u_decode_path\/u_align\/g_column\[2\].g_half\[1\].aligned_clk_phase3: 15 terms,
       driver clkbuf_2_2__f_..._aligned_clk_phase3 BUFx12_ASAP7_75t_L at 269838 59940
     pins box x 212.058-269.838 y 45.09-65.07 um
   macro u_matrix_store\/u_ram_3\/u_macro x 226.948-243.668 y 2.16-86.16
   macro u_matrix_store\/u_ram_4\/u_macro x 243.668-260.388 y 2.16-86.16

The 14 registers stand in the macro pin channel at x 209 to 227 um; their leaf driver stands in
the next channel, at x 270 um, beyond two macros. Global routing gives the clock layers (M4 and
up) only to clock nets that drive no register, so this leaf net is routed from M2 up, and its
guides use M1 to M6 to cross the macro pair. Over the whole tree, 93 of 1,978 leaf nets have
their driver more than 10 um (Manhattan) from the centre of their loads, 39 more than 20 um and
19 more than 40 um. The farthest are the ten macros' own clock gates (86 to 106 um from the
macro clock pin, each an ``ICGx1`` driving the macro's 25 fF clock pin) and the alignment's
gated leaf nets (36 to 66 um, spanning up to 100 um).

The same registers set the hold repair of ``route-18``'s global-route stage. It began at
-50.4 ps, reached -30.6 ps on ``g_column[2].g_half[1].aligned_rows[41]/SI`` at its tenth
iteration and stayed there for about 1,280 iterations before it went on; it ended at +10.0 ps
after 2,171 seconds and 1,025 hold buffers. With placement parasitics that path launches from
``aligned_rows[39]``, on the neighbouring leaf net, and its capture clock comes 50 ps later.

Trials
------

``ctsA``: the tree stage from ``route-18``'s placement with ``CTS_CLUSTER_SIZE=15`` and
``CTS_CLUSTER_DIAMETER=25`` (the tree builder had chosen 30 and 50 um for the register tree of
phase 3 and clusters by buffer capacitance for the gated nets), then global routing without
repair.

``leafg``: ``route-18``'s tree before the stage's repair (``4_1_cts_tree.odb``) with every leaf
driver that lay more than 10 um from its loads' centre moved to that centre and legalized
(``flow/clock_leaf_place.tcl``: 31 drivers, 23.4 um off on average), then global routing
without repair. The repair that ``ctsB`` had is missing here, so its wirelength is not
comparable; the clock nets are not changed by that repair.

``leaf2``: the same moves on the same database, and the ten macro clock gates sized from
``ICGx1`` to ``ICGx4``, read with placement parasitics only.

=================================  ==========  ==========  ==========  =================
Figure                             ``ctsB``    ``ctsA``    ``leafg``   ``leaf2``
=================================  ==========  ==========  ==========  =================
Parasitics                         global      global      global      placement (before
                                   route       route       route       and after)
Clock buffers                      5,601       4,642       5,601       5,601
Clock pins over 60 ps              352         270         293         248 to 194
Over 80 ps                         156         147         99          106 to 82
Over 100 ps                        109         101         62          50 to 40
Worst macro clock pin (ps)         292.8       292.8       247.2       294.8 to under 149
Worst other pin (ps)               227.6       162.3       168.2       160.2 to 160.2
Total wirelength (um)              1,442,602   1,440,843   1,375,262   not routed
=================================  ==========  ==========  ==========  =================

In ``ctsA`` the worst register (162.3 ps) is again an ``aligned_rows`` register of
``g_column[2].g_half[1]``: its leaf net has 12 loads in an 80 x 28 um box across three channels,
driven from x 271.5 um, so the cluster diameter does not reach the gated nets. After the moves
and the gate sizing the worst pins are the inputs of the leaf buffers of the register tree of
phase 3 (150 to 168 ps): one net of that tree feeds 12 leaf buffers stacked 4 to 69 um up the
channel at x 211 to 224 um, and one register at y 170 um, from a driver at the channel's
north end. No trial changes that net yet.

The tree stage of ``ctsA`` also came out better on other counts than ``route-18``'s: core_clk
mean arrival 598.2 ps at SS against 616.3, port registers within 28.2 ps of the mean against
43.3, setup +8.5 ps against +0.3 after the stage's repair, and hold -40.7 ps (-1.92 ns) against
-56.4 ps (-2.25 ns) where the stage's hold repair stopped (RSZ-0064 in both; 952 and 223 hold
buffers).

Early port registers
--------------------

The port clock step moved only late port registers. On ``route-18``'s tree it found none late and
measured its worst offset, an early register, at 43.3 ps; on ``route-17`` the same step had
measured 43.3 ps too and sign-off found 53.7 ps. The step now gives each early register (more
than 20 ps before the mean) one ``BUFx4`` between it and its own leaf net, one buffer for each
leaf net. Run on ``route-18``'s tree with placement parasitics (``port``, the same scratch
folder):

.. code-block:: text

   port clock: core_clk mean arrival 616.3 ps at slow, 24968 registers
   port clock: 478 port registers, 0 late and 239 early by more than 20 ps, worst offset 43.3 ps
   port clock: 27 buffers added, 239 registers moved
   port clock: core_clk mean arrival 616.6 ps at slow, 24968 registers
   port clock: 478 port registers, 0 late and 22 early by more than 20 ps, worst offset 21.9 ps

Changes for the next route
--------------------------

Made in commit ee766ec:

- ``CTS_CLUSTER_SIZE = 15`` and ``CTS_CLUSTER_DIAMETER = 25`` (``flow/backend.mk``).
- ``flow/clock_leaf_place.tcl``, sourced first in the tree stage's hook: leaf drivers more than
  10 um from their loads' centre move to it, and each macro's clock gate becomes an ``ICGx4``.
- ``flow/port_clock.tcl`` buffers early port registers as well as moving late ones.

``comb``: the tree stage with all three changes, from ``route-18``'s placement (the flow of
commit ee766ec, three threads). Its hook's own lines:

.. code-block:: text

   triglav: moved 31 leaf clock drivers that lay over 10.0 um from their loads' centre (mean 23.43408502599551 um)
   triglav: 10 macro clock gates resized from ICGx1 to ICGx4
   tree balance: widest spread of tree means 22.3 ps
   port clock: 478 port registers, 0 late and 156 early by more than 20 ps, worst offset 28.6 ps
   port clock: 17 buffers added, 156 registers moved
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |     641 |            0 |    +2.0% | -44.955 | -1905.550 | u_report_ingest/fill_wr_data[95]$_DFF_P_/D
   [INFO FLW-0940] Placement summary in .../triglav_cts_repair.rpt: WNS 5.1 ps, utilization 53.1%.

The same 31 drivers move as on the stock clusters, since they drive gated nets and macro gates,
which the cluster settings do not reach. The stage ends with setup +5.1 ps and hold -45.0 ps
(-1.91 ns), against +0.3 and -56.4 ps (-2.25 ns) on ``route-18``. Its global route was stopped
before it ended, to leave memory to the detailed route of ``route-18`` beside it, so no clock
slew of the combined changes has been read.

route-19: the flow of the current commit
----------------------------------------

``make flow-grt`` from synthesis at commit 7b308b3: the RTL of commit 19bd56c and the tree stage
of commit ee766ec, eight threads, in the flow's own folder. Placement met setup at SS
(+31.4 ps, 142,076 cells, 50.7%), and sign-off's early checks and the floorplan and scan check
pass on it. The tree stage's own lines:

.. code-block:: text

   triglav: moved 47 leaf clock drivers that lay over 10.0 um from their loads' centre (mean 19.631911605652032 um)
   triglav: 10 macro clock gates resized from ICGx1 to ICGx4
   tree balance: widest spread of tree means 17.4 ps
   port clock: 478 port registers, 0 late and 36 early by more than 20 ps, worst offset 29.2 ps
   port clock: 5 buffers added, 36 registers moved
       final |       0 |     704 |            0 |    +2.3% | -39.956 | -5875.091 | u_report_ingest/fill_wr_data[80]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0940] Placement summary in .../triglav_cts_repair.rpt: WNS 0.1 ps, utilization 53.3%.

The global-route stage then routed with no overflow (1,405,038 um), repaired 168 slew
violations (286 buffers) and setup on 69 endpoints (+1.5 ps), and began hold repair on 1,996
endpoints at -38.8 ps (-8.99 ns). From iteration 270 it stayed at -25.0 ps on
``u_interpolator/snr_1_q[101]``; by iteration 1,460 the total was -0.05 ns and no longer
falling, and the run was stopped there, about 35 minutes into the repair, to land this record.
``route-18``'s repair had stalled the same way, for about 1,280 iterations, on one endpoint, and
then finished. (Correction, from the run record Route of the current commit: route-19 to GDS: the
repair had not stalled. Its counter counts endpoints, not passes, and the total negative slack
fell from -3.88 ns at iteration 270 to -0.05 ns at 1,150 while the worst endpoint waited for the
next pass; the run was stopped about 15 minutes before its first pass would have ended.) The
stages up to the tree are kept, so the next ``make flow-final`` begins at global route. No clock
slew has been read on ``route-19``.

Not run: a detailed route or sign-off of any of these changes. The register tree of phase 3 and
sign-off's clock slew at TT are still open.
