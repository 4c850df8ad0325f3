Whole sign-off of the trial route
=================================

Run ``route-10`` (database of commit 8d96397, frozen RTL) signed off again as a whole, by
``make signoff FLOW_ROUTE_TRIAL=1 SIGNOFF_RECORD=1`` with the Makefile of commit b62b650: both
power variants side by side with six cores each. The runs of the run record First pass to GDS were stopped in the routing check; these ran every
check and wrote ``runs/signoff.csv``.

What happened
-------------

The ``shift`` variant ran every check in 87 minutes. The ``func`` variant was killed by the
kernel's out-of-memory handler after 77 minutes, in the routing check, while the next run's
clock-tree stage and a timing query ran beside the two sign-off runs:

.. code-block:: text

   Out of memory: Killed process 14166 (python3) total-vm:14607760kB, anon-rss:10828316kB

It was run again with eight cores (``-j 8 --record -D power=func``), beside global routes and a
run of the function checks, and ran every check. Each sign-off run holds about 11 GB; two of them leave room for nothing
larger than a global route.

Verdicts
--------

``shift``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  grid         7 of 7 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 264 s
   OPEN  lvs          6 of 7 items passed, 622 s
   PASS  macros       7 of 7 items passed, 863 s
   PASS  rtl          6 of 6 items passed, 2040 s
   PASS  gatesim      24 of 24 items passed, 2231 s
   PASS  crossings    9 of 9 items passed, 2400 s
   PASS  power        4 of 4 items passed, 2570 s
   PASS  parasitics   3 of 3 items passed, 2873 s
   OPEN  electrical   0 of 25 items passed, 2873 s
   OPEN  slack        53 of 69 items passed, 2901 s
   PASS  corners      17 of 17 items passed, 2901 s
   OPEN  drc          3 of 17 items passed, 3001 s
   PASS  mutants      2 of 2 items passed, 3045 s
   PASS  ir           2 of 2 items passed, 3824 s
   PASS  exceptions   3 of 3 items passed, 4614 s
   OPEN  clocks       37 of 44 items passed, 4616 s
   PASS  sdc          39 of 39 items passed, 4618 s
   PASS  constrained  33 of 33 items passed, 4619 s
   OPEN  routing      3 of 40 items passed, 4961 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 240 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL triglav_bfd-shift (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

``func``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 202 s
   OPEN  lvs          6 of 7 items passed, 542 s
   PASS  grid         7 of 7 items passed, 1069 s
   PASS  macros       7 of 7 items passed, 1420 s
   PASS  rtl          6 of 6 items passed, 1562 s
   PASS  gatesim      24 of 24 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1760 s
   OPEN  drc          3 of 17 items passed, 1923 s
   PASS  power        4 of 4 items passed, 2097 s
   PASS  crossings    9 of 9 items passed, 2221 s
   PASS  parasitics   3 of 3 items passed, 2355 s
   OPEN  electrical   0 of 25 items passed, 2356 s
   OPEN  slack        53 of 69 items passed, 2367 s
   PASS  corners      17 of 17 items passed, 2367 s
   PASS  ir           2 of 2 items passed, 2406 s
   PASS  exceptions   3 of 3 items passed, 4002 s
   OPEN  clocks       37 of 44 items passed, 4005 s
   PASS  sdc          39 of 39 items passed, 4008 s
   PASS  constrained  33 of 33 items passed, 4009 s
   OPEN  routing      3 of 40 items passed, 4555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 172 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL triglav_bfd-func (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

The figures of every check but ``record`` are those of the stopped runs of the run record First pass to GDS,
which ran on the same database. New are:

- ``routing``: sign-off's own rule check of the routed wires finds 35,608 violations (3 of 40
  rules pass), against the router's 56,557 markers. The item is open under its pending row.
- ``levels``: not applicable, the block has no hardened partition.
- ``goals``: 1 of 1 passes. ``faults``: the four planted memory faults (stuck-at, transition,
  address decoder, coupling) each fail the bench, 4 of 4.
- ``record``: failed only on its pending row, since the run with ``--record`` writes
  ``runs/signoff.csv`` and passes; the row is removed, and the next whole run compares against
  these figures.

Hold margin
-----------

The flow repairs hold after the tree with a 10 ps margin on placement estimates. For the report
inputs, the only functional hold misses of this run, the estimate after the tree and sign-off's
extracted slack at FF compare as follows (ps, the estimate read from ``4_cts.odb`` of this run):

====================  ===================  ==================
Endpoint              Flow after the tree  Sign-off, FF, func
====================  ===================  ==================
fill_wr_data[0]       +41.6                +79.6
fill_wr_data[31]      +34.8                +52.2
fill_wr_data[64]      -21.0                +28.9
fill_wr_data[96]      -29.2                -20.2
fill_wr_data[127]     -36.6                -26.8
====================  ===================  ==================

Routed and extracted, these endpoints are 9 to 50 ps better than the estimate, so a larger
margin would not have helped: the misses are endpoints that the flow's repair left unrepaired
(``RSZ-0064``, -87.9 ps left after the tree). The capture clock of ``fill_wr_data[127]`` runs
through the port clock step's buffer ``triglav_port_clkbuf_0`` and arrives 88 ps after the launch
reference of the input budget at FF in the estimate. The margin stays at 10 ps; the open item is
the repair's leftover, listed under ``slack``.
