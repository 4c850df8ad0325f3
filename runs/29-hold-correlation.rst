Hold correlation between global route and sign-off
==================================================

Run ``corr-19``: the worst hold endpoints of ``route-19`` timed twice with
``flow/correlate.tcl``, once on the final database with sign-off's own extraction (the SPEF of
its parasitics step, read with sign-off's SDC for the mode, propagated clocks and on-chip
variation) and once on the global-route database ``5_1_grt.odb`` with the flow's estimate
(``estimate_parasitics -global_routing`` after the platform's layer values). The netlists are
the same but for fill. The endpoints are the 300 worst of each clock group in the extracted
view, 1,200 in capture and shift and 600 in func, at FF, TT and SS. ``scripts/correlate.py``
splits each endpoint's difference into launch clock, data, capture clock and hold time, and the
clock and data paths into wire and cell delay. The per-net figures come from the two SPEF files
(the estimate written with ``-spef_file``) and the routed length of each net on each layer, read
from the final DEF. The readers of the DEF and the SPEF files, and the fits, were scripts in the
run's scratch folder and are not committed.

Why
---

The global-route repair left every endpoint at +10 ps of hold on its own view, and sign-off read
-25.3 ps at FF in capture on the same database. Margins at the tree and global-route stages mean
little until the estimate's error is known.

Findings
--------

The data paths are estimated well. The clock paths are not, and in capture mode, where launch
and capture run on different scan clocks, their errors do not cancel.

============  =========  ========  ========  ======  ======  ============  ==========
Mode, corner  Endpoints  Slack     Slack     Launch  Data    Capture       Slack, 5th
                         estimate  sign-off  clock   (mean)  clock (mean)  percentile
============  =========  ========  ========  ======  ======  ============  ==========
capture, FF   1,200      +7.2      -25.3     -24.4   -5.7    -20.0         -28.7
capture, TT   1,200      +15.0     -6.1      -32.3   -6.9    -25.1         -31.3
capture, SS   1,200      +7.8      -20.0     -44.1   -8.4    -35.0         -32.6
func, SS      600        +16.8     +19.3     -36.0   -5.4    -43.8         -5.9
shift, FF     1,200      +9.5      -9.5      -20.7   -1.0    -22.5         -3.8
============  =========  ========  ========  ======  ======  ============  ==========

The first two columns of figures are the worst slack of each view (ps). The others are
extracted minus estimated (ps), so a negative launch clock is an earlier launch at sign-off,
and a negative slack a worse one. In every mode the estimate made the clock tree 20 to 45 ps
slower than extraction, mostly in the clock buffers' delay (at SS in capture, 40.7 of the 44.1
ps of the launch clock is cell delay), because the estimate put 19% more capacitance on the
clock nets. Within one clock (func, shift) the two sides move together and the slack differs by
a few picoseconds. In capture the launch clock lost more than the capture clock on most failing
endpoints, and the slack read 20 ps worse at the median and 35 to 46 ps worse at the worst.

Over all 162,157 nets the estimate's wire capacitance was 206,650 fF for signal nets and 18,345
fF for clock nets, against 177,067 and 15,432 fF extracted (0.857 and 0.841), and its summed wire
resistance 23% and 20% higher. Least-squares fits of each net's capacitance on its routed length
per layer give the estimate at 0.2185 fF/um on M2 and 0.1735 on M3 against 0.1734 and 0.1540
extracted, and low on M6 (0.1772 against 0.2073) and M7. The clock nets alone fit to other
figures (M2 0.150, M4 0.158, M5 0.129 fF/um extracted), since the tree's trunk nets are routed
with double spacing and their neighbours differ.

On the worst capture endpoint (``u_matrix_store/u_ram_0/rdata[102]``, -13.5 ps at SS, +35.6
estimated) the estimate gave the ``scan_clk0`` input net 25.1 fF where extraction gave 14.5, and
the ``scan_clk2`` input net 22.3 fF against 21.1 but 10 ps more delay at sign-off. A leaf driver's
input wire on the capture side had 47.5 ps of wire delay in the estimate and 64.7 ps extracted.
These are single long nets, each on its own scan clock's trunk, whose capacitance depends on
their neighbours.

Calibration
-----------

The platform's layer values were scaled by the ratio of the extracted to the estimated fit for
each layer, over all nets (``flow/layer_rc_estimate.tcl``), and the same endpoints were timed
again with them. A second set, fitted on the clock nets alone, was tried the same way.

============  ======================  ======================  ======================
Mode, corner  Platform, median / 5th  All nets, median / 5th  Clock nets, mean slack
============  ======================  ======================  ======================
capture, FF   -7.2 / -28.7            -5.5 / -29.8            -10.4
capture, TT   -15.7 / -31.3           -13.0 / -33.5           -15.0
capture, SS   -19.5 / -32.6           -21.7 / -39.3           -22.3
func, SS      -1.9 / -5.9             -0.6 / -3.3             +1.1
shift, FF     -0.7 / -3.8             -0.5 / -3.3             -1.1
============  ======================  ======================  ======================

(Extracted minus estimated slack, ps.) The all-nets set brings the mean clock latency error from
-24 to -18 ps at FF and from -44 to -36 ps at SS, and within one clock it tracks sign-off within
a few picoseconds (func at SS: 1% of endpoints beyond -6.8 ps, against -12.9 before; shift at FF: 1% beyond
-9.5 against -10.0). The clock-net set takes the mean latency error to within 11 ps, but neither
set moves the capture error, which is the difference between two separate trunks and not a
per-layer bias. The estimate does not track sign-off within a few picoseconds in capture, and a
per-layer calibration cannot make it.

Fix
---

- The global-route stage estimates wires with the all-nets calibration
  (``flow/layer_rc_estimate.tcl``, sourced from ``flow/grt_setup.tcl``).
- The flow's own constraints carry 80 ps of hold uncertainty between different scan clocks in
  place of sign-off's 50 ps, so that repair covers the capture error where it lives (5% of the
  endpoints over 39 ps at SS) without a margin on every path. Sign-off's constraints are
  unchanged.
- The typical corner joins the flow's corners, so that repair sees hold at TT.
- Macro read paths no longer cross scan clocks (Triglav-BFD plan, section Macro clocks).

On ``route-21``, the first flow with these fixes, the global-route view tracked the extraction of
its trial route in capture within 1.4 ps at the median and 11 ps at the 5th percentile (run
record Trial route of route-21 and its timing), because the macro read paths no longer cross
scan clocks and the estimate is calibrated.

Not done on ``route-19``: a calibrated estimate that tracks sign-off in capture. A trunk-by-trunk correction
would need each scan clock's input net and trunk extracted, which only a routed block has. The
flow's own figure at global route stays optimistic in capture until a route shows the margins
above to be enough.
