Write-data select copies and global-route layer adjustments
===========================================================

Runs ``place-11``, ``cts-11`` and ``grt-11`` to ``grt-11d``, commits 4c0c13a, c8213bd and 281cb18: the
RTL change after freeze that gives each matrix-store macro its own copy of the store write
enable for its write-data multiplexer (see the plan, section Changes after freeze), and new
global-route layer adjustments. Eight threads; the clock tree ran beside the sign-off runs of
the run record Whole sign-off of the trial route on four, then eight, cores.

Write-data select
-----------------

Before, the write enable's one register drove 768 multiplexers across the six macros
(``cts-09``, after the tree with placement parasitics):

.. code-block:: text

   u_decode_path/u_align -> u_matrix_store/u_ram_4   1   -29.2  u_decode_path/u_align/store_wr_en$_SDFF_PP0_/QN -> u_matrix_store/u_ram_4/u_macro/wd_in[14]

After (``cts-11``), nothing of the write path fails:

.. code-block:: text

   Setup WNS at SS                    -0.4 ps
   Setup TNS at SS                    -0.6 ps
   u_decode_path/u_align -> u_decode_path/u_align   2   -0.4  u_decode_path/u_align/cordic_state[339]$_DFF_P_/QN -> u_decode_path/u_align/cordic_state[258]$_DFF_P_/D

Synthesis keeps the six copies (``wdata_select_q[0]`` to ``[5]`` in ``1_2_yosys.v``). The bench
passes, 16 of 16 runs, and the function checks of CI (lock, design, bench, coverage, mutants)
pass on the new RTL with the same eight surviving mutants as before.

=========================================  =============  =============
Figure                                     ``cts-09``     ``cts-11``
=========================================  =============  =============
Synthesized cells, in all                  145,795        146,423
Setup WNS after detailed placement (ps)    -62.7          -12.3
Setup WNS after the tree and repair (ps)   -29.2          -0.4
Standard cells after the tree              167,293        174,554
Standard-cell area after the tree (um2)    24,763         25,267
Utilization after the tree                 54.3%          55.0%
Hold endpoints failing before repair       8,421          7,860
Hold buffers after the tree (RSZ-0032)     1,609          680
Hold left after repair, worst (ps)         -87.9          -116.1
Hold left after repair, total (ns)         -12.692        -0.438
=========================================  =============  =============

The hold left after the tree is now one lane register, ``g_lane[1].u_lane/r_sin[22]``, at
-116.1 ps, where the repair stopped with ``RSZ-0064``; the total fell from -12.7 ns to
-0.44 ns.

``RSZ-0032``'s count is not the count of cells: the final database of ``route-11`` holds 25,082
instances named ``hold<N>`` (1,829.0 um2, 7.24% of the standard-cell area), against 18,018
(5.30%) in ``route-10``. The hold buffers are within the 8% limit but near it; where the extra
7,064 come from was not traced in this run.

Global-route layer adjustments
------------------------------

The trial route's violations lay 56% on M2 and 27% on M3 (``route-10``), so M2 and M3 were
derated more at global route. The four tries, each from the same ``4_cts.odb`` of ``cts-11``:

=======  ===================================  =====================  =============================
Run      Adjustment (M2, M3, M4, M5, M6, M7)  Time                   Result
=======  ===================================  =====================  =============================
grt-11   0.55, 0.45, 0.25, 0.15, 0.15, 0.15   83 min, 2 x 30 passes  332 overflow left (GRT-0116)
grt-11b  0.40, 0.35, 0.25, 0.15, 0.15, 0.15   74 min, 2 x 30 passes  14 overflow left (GRT-0116)
grt-11c  0.25 on every layer (platform)       67 min, stopped        overflow left after 30 passes; stopped in the second 30 once grt-11d had passed
grt-11d  0.40, 0.35, 0.10, 0.15, 0.10, 0.15   25 min, 14 passes      no overflow
=======  ===================================  =====================  =============================

``grt-11`` moved demand off M2 (548,181 to 350,403) and M3 (738,069 to 613,121), but the total
rose from 2.25 to 2.44 million and the overflow stood on the horizontal layers, 100 on M4 and 187
on M6:

.. code-block:: text

   M2              840034        350403           41.71%             2 /  0 / 17
   M3             1417672        613121           43.25%             0 /  1 /  5
   M4             1602779        568359           35.46%             2 /  0 / 100
   M5             1909659        513046           26.87%             1 /  1 / 16
   M6             1382829        287798           20.81%             2 /  0 / 187
   M7             1479789        103917            7.02%             1 /  1 /  7
   Total          8632762       2436644           28.23%             8 /  3 / 332
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every overflowing cell of ``grt-11``'s congestion report lies between x = 175 and 242 um and
y = 0 and 70 um, that is in and beside the pin channel of the middle matrix-store pair, the
channel that carries the write data ``u_matrix_store/macro_wdata`` and the read data
``store_rd_data`` of two macros together with the ``wd_in`` hold buffers. For example:

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:_023409_ ... net:u_matrix_store\/macro_wdata\[457\] net:u_matrix_store\/macro_wdata\[458\] ...
   comment: capacity:19 usage:20 overflow:1
   bbox = (218.3100, 62.7000) - (218.8800, 63.2700) on Layer -

The router's first iteration on ``route-10`` also left the most DRC markers of the deck near
(218, 63) um (run record First pass to GDS). The channel, not the M2 and M3 share of the whole block,
is what limits global routing.

With the frozen RTL, the platform's 0.25 had needed 23 passes (``grt-09``); with the enable's
copies it did not end in 30 (``grt-11c``). The next try, ``grt-11d``, therefore kept M2 and M3
derated and gave the horizontal layers M4 and M6 room, at 0.10. It ended with no overflow after
14 passes, in 25 minutes against 74 to 83 for the others, with less demand in all than
``grt-09`` and M5 to M7 at 5 to 17%:

.. code-block:: text

   M2             1181897        459733           38.90%             0 /  0 /  0
   M3             1733722        656464           37.86%             0 /  0 /  0
   M4             1803737        456120           25.29%             0 /  0 /  0
   M5             1909659        306632           16.06%             0 /  0 /  0
   M6             1569201        264374           16.85%             0 /  0 /  0
   M7             1479789         66701            4.51%             0 /  0 /  0
   Total          9678005       2210024           22.84%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

``flow/grt_setup.tcl`` now holds ``grt-11d``'s figures (commit 281cb18). The tries ``grt-11b``
to ``grt-11d`` ran ORFS's global-route step directly with their own hook file, on copies of
``cts-11``'s results; ``grt-11d``'s hook holds the same commands as the committed one.

Trial route ``route-11``
------------------------

From ``grt-11d`` the flow ran the trial route, fill, final report and GDS
(``make flow-final FLOW_ROUTE_TRIAL=1``, commit 281cb18, twelve routing threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56669.
   Elapsed time: 43:19.26[h:]min:sec. CPU time: user 27760.79 sys 621.56 (1091%). Peak memory: 41772220KB.

=========================================  ===============  ===============
Figure                                     ``route-10``     ``route-11``
=========================================  ===============  ===============
Router's first iteration (minutes)         57               43
Peak memory (GB)                           41.0             41.8
Violations after the first iteration       56,557           56,669
Share on M2, M3, M4 (40,000 listed)        56%, 27%, 10%    51%, 25%, 15%
Listed violations in the middle channel    1,771            5,721
=========================================  ===============  ===============

The layer adjustments moved violations from M2 and M3 to M4, and into the middle matrix-store
channel (x = 175 to 242 um, y under 70 um), where M4 now carries more of the global wires; the
count after the first iteration is the same. So the first iteration's violations are not set by
the global layer shares: they are local, and the channel is their largest single source. The next
step is room in that channel (a wider channel, or the write-data multiplexers and ``wd_in`` hold
buffers kept out of it), judged at global route and by the first iteration's count there.
The database of ``route-11`` is the final database from here on.

Sign-off timing of ``route-11``
-------------------------------

Only the slack check ran on ``route-11``, for the func variant
(``signoff run signoff/triglav_bfd.toml -j 12 --only slack -D power=func``, 28 minutes); its
summary is ``runs/timing/route-11.rst``. In ps, failing endpoints in brackets:

====================  =====================  =====================  =====================
Mode                  Setup at SS            Hold at SS             Hold at FF
====================  =====================  =====================  =====================
func                  -160.9 (200)           -74.9 (58)             -36.3 (69)
bist                  -160.9 (188)           -74.9 (58)             -36.3 (69)
shift                 +595.6                 -105.1 (13)            -110.1 (39)
capture               +1308.8                -105.1 (18)            -110.1 (202)
====================  =====================  =====================  =====================

Against ``route-10`` (``runs/timing/route-10.rst``), setup at SS went from -620.3 ps on 755
endpoints to -160.9 ps on 200, and TT and FF now meet setup (-278.7 and -147.0 before). The store
write enable is gone from the worst paths; the worst are the memory BIST's mismatch registers
and aligned rows into ``wd_in``, on a trial route whose shorts load nets. Hold got worse in shift
and capture, -105 to -110 ps between the matrix store's read registers, and at SS in func, where
the macros' ``rd_out`` into their read registers miss by 74.9 ps on views that are typical only.
The routing, DRC, LVS, clocks and electrical checks did not run on ``route-11``; their rows in
``signoff/pending`` give ``route-10``'s figures.

Own checks on ``route-11``: the layout check passes all eight items (chains of 1,621 to 1,622
flops, 25.0% a phase, SLVT 3.4%, hold buffers 7.24%, utilization 55.0%, outline 1.501:1), the
scan description was generated again, and the scan shift simulation passes on all 16 chains of
``6_final.v`` (Verilator build 1,156 s), with its self-test failing the two corrupted chains as it
should. The four-state reset simulation did not run on ``route-11``.
