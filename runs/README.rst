Triglav-BFD runs
================

Each row is one run of the flow. Figures are at the SS corner with placement-estimated wires,
from the flow's own reports. Hold, overflow and DRC are not measured before the clock tree
and routing. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``place-01``
     - 120260e
     - placement repair
     - 190,323
     - 210,875
     - -622.8
     - -61.4
     - not run
     - not run
     - not run
     - 28,483
     - ``01-first-synthesis.rst``, ``02-first-placement.rst``
   * - ``place-02``
     - 120260e
     - placement repair
     - 190,339
     - 208,214
     - -226.1
     - -46.1
     - not run
     - not run
     - not run
     - 28,292
     - ``02-first-placement.rst``
   * - ``place-03``
     - 11351ad
     - detailed placement
     - 165,868
     - 163,576
     - -155.1
     - -45.0
     - not run
     - not run
     - not run
     - 24,773
     - ``03-retimed-placement.rst``
   * - ``synth-04``
     - 3f7b1e2
     - synthesis
     - 144,026
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``04-retimed-decode-synthesis.rst``
