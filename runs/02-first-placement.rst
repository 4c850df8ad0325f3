First placements
================

Runs ``place-01`` (``build/flow``) and ``place-02`` (``build/flow-ci``), RTL of commit 120260e,
core of 339 x 226 um for 53% utilization, NUM_CORES = 8.

``place-01`` was the first run through detailed placement. Its worst path was not in the logic.

.. code-block:: text

   Setup WNS at SS                    -622.8 ps
   (port) -> (port)                                      11     -622.8  test_mode -> scan_out[15]
   u_decode_path -> u_decode_path                       769     -216.3  u_decode_path/u_align/trig_tag[4]$_DFF_P_/QN -> u_decode_path/u_align/derot_q_high[61]$_DFF_P_/D

The merged flow constraints gave ``test_mode`` an input delay against the scan clocks, so the
gate that holds ``scan_out`` low outside test mode was timed as a 600 ps path from a pin that
never changes during a pattern. The flow constraints were corrected before ``place-02``, and the
sign-off modes hold ``test_mode`` by case analysis.

``place-02`` left only logic paths.

.. code-block:: text

   Standard cells                     208214
   Utilization (cells, taps, macros)  55.5 %
   SLVT share of cells                6.7 %
   Scan flops                         24896
   Setup WNS at SS                    -226.1 ps
   Setup TNS at SS                    -46145.1 ps
   u_decode_path -> u_decode_path                       673     -226.1  u_decode_path/u_scheduler/align_col[1]$_DFF_P_/QN -> u_decode_path/u_align/corr_i_low[18]$_DFF_P_/D
   u_interpolator -> u_interpolator                      11      -82.7  u_interpolator/window_valid_q[0]$_SDFF_PP0_/QN -> u_interpolator/g_window[1].u_clock_gate/u_icg_phase3/ENA

Diagnosis
---------

Nearly every failing endpoint is in the phase alignment. The scheduler chose the next column
combinationally, and that choice went through the alignment's reference forwarding into the
first stage of the correlation products, so one stage held a 4:1 multiplexer of 96 bits and a
partial product. The derotation's two product stages and the two-iteration CORDIC stages were
each about 150 ps over. The interpolator's window clock gates took their enables through the
valid and weight logic, and an ICG enable must arrive before the clock's rising edge less the
gate's setup.

Fix
---

The alignment's CORDIC is spread over nine stages of at most two iterations each, against five
before. The lanes and the alignment sum their partial products in
carry-save form (Baugh-Wooley rows and 3:2 compressors), so each multiply stage ends on a
carry-save pair and only one carry-propagate add remains before the rounding. The lane fetches
the working column of its next turn a cycle ahead. The interpolator computes its gate enables
from registers. Every output bit is unchanged, and the bench still reads 18 cycles per group.
The run record Retimed RTL through placement has the result.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS at SS (ps)
     - TNS at SS (ns)
     - Failing endpoints
   * - ``place-01``
     - 210,875
     - 55.7%
     - -622.8
     - -61.4
     - 785
   * - ``place-02``
     - 208,214
     - 55.5%
     - -226.1
     - -46.1
     - 684

Not checked in these runs: hold (no clock tree), routing congestion beyond the placer's own
estimate, and the shift and capture modes.
