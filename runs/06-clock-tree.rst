Clock trees, hold and the scan chain order
==========================================

Run ``cts-07`` builds the clock trees on the placement of ``place-06`` (RTL of commit 6c091e2,
flow of commit cf8f848) with eight threads, and repairs setup and hold in the stage's own hook
after the SDC is read again with the trees built. Run ``cts-08`` is the same on a new placement
whose scan chains are ordered by clock net (commit bbef93b), with
eight threads for placement and the tree.

Tree options
------------

Four builds of the tree, each from the ``place-06`` placement with four threads and no repair,
were compared by the flow's tree report (``flow/tree_report.tcl``, SS, functional view, clock
arrival at the registers and macro clock pins):

.. code-block:: text

   default   phase1  sinks 6485  late 543.0 to 660.8 mean 608.1 ps
   -balance_levels                 identical to default
   -delay_buffer_derate 0.5        identical to default
   -no_insertion_delay
             phase1  sinks 6485  late 366.2 to 565.0 mean 505.8 ps
             phase0  sinks 5518  late 443.5 to 708.8 mean 538.3 ps

Without the clock gates' insertion delay the tree is 100 ps shorter but its spread grows from
118 to 265 ps, so the default build was kept. The spread within a phase tree comes from the
clock gates. Flops behind a gate reach 540 to 660 ps, and the ungated flops of a phase, which
the builder delays by up to seven 24 ps buffers to meet the gated ones, reach 615 to 647 ps in
phase 1. The four phase means are 571, 608, 592 and 573 ps, 37 ps apart.

Hold
----

``cts-07`` repaired setup to -10.9 ps before hold, then found 19,473 endpoints with hold
violations at the two corners. Of the failing endpoints at SS, 6,155 were scan inputs (SI).
The chains were ordered in 10 um rows by position alone, so most shift paths joined flops of
different clock gates, up to 120 ps apart. The worst, -196 ps, joined the register-port flops,
whose tree takes ``scan_clk0`` about 220 ps sooner than the phase 0 tree, to phase 0 flops.
Hold repair stopped with that path unrepaired:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11053 hold buffers.

The count that the repair prints is not the number of buffers in the database. The database
after the stage holds 23,816 instances named ``hold<N>`` (all ``BUFx2_ASAP7_75t_L``, none before
the tree), as ``scripts/check_layout.py`` counts them, and that count is used below.

``flow/scan_stitch.tcl`` now keeps the flops of one clock net together within each row, in the
order of their mean position, and puts the register-port flops at the end of phase 0. A shift
path from a phase 0 flop into the register-port tree runs from a later clock to an earlier one,
which costs no hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Setup WNS before hold (ps)
     - Hold endpoints failing
     - Hold buffers
     - Worst hold left (ps)
     - Setup WNS after repair (ps)
     - Cells
     - Utilization
   * - ``cts-07``
     - position
     - -10.9
     - 19,473
     - 23,816 (1,736 um2, 6.9% of cell area)
     - -196.5
     - -27.7
     - 172,992
     - 54.9%
   * - ``cts-08``
     - clock net, register port last
     - +0.2
     - 8,435
     - 17,932 (1,307 um2, 5.3% of cell area)
     - -87.9
     - -29.2
     - 167,205
     - 54.3%

Both runs leave hold misses that the repair reports as beyond its margin. In ``cts-08`` the
worst is the register port's snapshot synchronizer, and the port inputs of the report stream
(``rpt_data`` into ``fill_wr_data``) miss by 37 ps at FF. Their capture flops sit on the
ungated part of phase 1, about 90 ps after the mean arrival from which the port budgets count,
so the repair cannot add enough delay without breaking the 470 ps setup budget. The setup
misses after repair are the alignment's store write enable into the matrix-store macros'
``wd_in`` pins, which also carry the macros' hold buffers.

Not checked here: hold at sign-off, and the tree in the test modes with clock gates held open,
where OpenSTA leaves the gated flops untimed (``untimed`` in the report).
