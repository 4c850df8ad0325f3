RTL match: the store write enable merged away
=============================================

Runs: sign-off of ``route-15`` (``shift`` variant, commit f3b0bf1), where the RTL match failed for
the first time, and ``rtl-17``, sign-off's RTL match alone on the synthesized netlists of commits
dc41b24 and e21099f (``signoff run`` with a scratch copy of the configuration whose ``odb`` is the flow's
``1_synth.odb``; that copy is not part of the project).

The failure
-----------

Sign-off's lines on ``route-15``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3501 s
           fail registers: 2712 of 25997 registers' next states differ from the RTL: u_decode_path.u_scheduler.written, store_release, u_memory_bist.polarity_tag_q, u_report_buffer.dq_macro_q[0], u_report_buffer.snr_macro_q[0] and 2707 more
           fail macros: 60 of 1390 macro inputs differ from the RTL: u_matrix_store.u_ram_5.u_macro/addr_in[0], ... and 55 more
           note: 63 registers of the RTL have no partner: store_release, u_interpolator.reserved_q[0], u_report_buffer.dq_macro_q[1][0], u_report_buffer.snr_macro_q[1][0], u_decode_path.u_dequantizer.codes[100] and 58 more
           note: 261 registers of the final netlist have no partner: _255489_, _255490_, _255491_, _255492_, _255493_ and 256 more

The check's list of points that are not proved (``points.txt``) names ``store_wr_en`` among the
RTL registers without a partner, and the 60 macro inputs are the address, chip enable and write
enable of all six matrix-store macros, which the store write enable selects.

Diagnosis
---------

The last netlist on which the RTL match passed, that of ``route-10`` (commit 8d96397), and the
netlist of ``route-15`` come from the same synthesis settings; between them the RTL changed only in
commit 4c0c13a, which gave each matrix-store macro a copy of the store write enable
(``wdata_select_q``, kept) loaded from the enable's next value. Read in the two synthesized
netlists (``1_2_yosys.v``):

.. code-block:: text

   route-10:  \u_decode_path/u_align/store_wr_en$_SDFF_PP0_        (one register)
              wdata_select_q                                      (none; not yet in the RTL)
   route-15:  store_wr_en                                         (no register of this name)
              \u_matrix_store/wdata_select_q[0..5]$_DFF_P_         (six registers)

Synthesis had merged the enable's register with the copies, which equal it in every cycle, so a
kept copy drove the enable's other loads too. Sign-off's check then had no register to pair with
the RTL's ``store_wr_en`` and compared every register fed by it (the scheduler's ``written``,
the matrix store's counters and write hits, the alignment's busy flag, and from them the rest)
against a free input. The 256 unnamed registers were also in ``route-10``'s netlist, which passed,
and are not the cause.

Besides the RTL match, the merge undid part of commit 4c0c13a's purpose, which was to take load
off the enable's register.

Fix
---

Commit dc41b24 puts the enable in an ``always_ff`` of its own with the ``keep`` attribute, as its
copies are. The bench passes on it (16 of 16 runs, ``make bench``).

Result
------

The synthesized netlist of dc41b24 has the register again
(``\u_decode_path/u_align/store_wr_en$_DFF_P_``), and sign-off's RTL match passes on it:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 342 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

The check passed again on the synthesized netlist of commit e21099f, which builds the CORDIC
steps' adders as modules of their own (``6 of 6 items passed, 359 s``). Both runs read the
synthesized netlist, without scan; the final netlist of a route of these commits is compared with
the RTL by the whole sign-off run on it.
