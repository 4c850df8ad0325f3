Ripple adder in the alignment write-back
========================================

Runs ``place-05`` (commit bebce36) and ``place-06`` (commit 6c091e2): ``make flow-place`` with
eight threads, each from an empty work folder.

``place-05`` was the first placement of the carry-save decode path in the whole block. After
detailed placement the worst path ran from the derotation sum to the aligned column, in the
alignment's rounding and write-back stage.

.. code-block:: text

   Setup WNS at SS                    -161.9 ps
   u_decode_path/u_align -> u_decode_path/u_align   458   -161.9
     u_decode_path/u_align/derot_sum[114]$_DFF_P_/QN -> u_decode_path/u_align/reference[25]$_DFF_P_/D

The path report shows the cause. The 28-bit carry-propagate add of the carry-save pair was
mapped as a chain of 20 majority cells, each about 28 ps:

.. code-block:: text

   1   28.0  223.5 v _186450_/Y (MAJx2_ASAP7_75t_SL)
   1   27.7  251.3 v _186451_/Y (MAJx2_ASAP7_75t_SL)
   ...
   5   44.3  748.8 v _186469_/Y (MAJx2_ASAP7_75t_SL)

Yosys builds a Kogge-Stone carry tree, but ABC maps the flattened block as one network and
recovers area on every path shorter than the network's longest, by its own delay model without
wires. A short adder is then traded down to a ripple chain that fits in ABC's model and misses
the clock once placed. The same effect explained the run-to-run spread of about 60 ps seen
before on these adders.

The fix puts each final adder of the lanes and the alignment into a ``carry_add`` module that
synthesis keeps whole, so ABC maps it for its own depth. The module returns only the bits that
the rounding reads. In ``place-06`` the adder takes about 300 ps and the alignment's own paths
meet timing. The worst path is now the scheduler's retire select, which fans out across the
alignment's column and reference multiplexers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - ``place-05``
     - bebce36
     - 144,459
     - 143,145
     - -161.9
     - -23.1
     - 488
     - alignment write-back
   * - ``place-06``
     - 6c091e2
     - 145,795
     - 143,280
     - -68.8
     - -3.0
     - 103
     - scheduler retire select into the alignment

Both runs stop at detailed placement, so the figures are at SS with placement-estimated wires
and ideal clocks.
