Triglav-BFD runs
================

Each row is one run of the flow. Figures are at the SS corner with placement-estimated wires,
from the flow's own reports, unless a record says otherwise. Hold is measured from the clock
tree on, overflow and DRC from routing on. A record of each run that decided something is beside this table.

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
   * - ``place-05``
     - bebce36
     - detailed placement
     - 144,459
     - 143,145
     - -161.9
     - -23.1
     - not run
     - not run
     - not run
     - 22,234
     - ``05-ripple-adder.rst``
   * - ``place-06``
     - 6c091e2
     - detailed placement
     - 145,795
     - 143,280
     - -68.8
     - -3.0
     - not run
     - not run
     - not run
     - 22,329
     - ``05-ripple-adder.rst``
   * - ``cts-07``
     - cf8f848
     - clock tree with repair
     - 145,795
     - 172,992
     - -27.7
     - -0.2
     - 19,473 endpoints failing, 23,816 buffers, -196.5 ps left
     - not run
     - not run
     - 25,182
     - ``06-clock-tree.rst``
   * - ``cts-08``
     - bbef93b
     - clock tree with repair
     - 145,795
     - 167,205
     - -29.2
     - -0.2
     - 8,435 endpoints failing, 17,932 buffers, -87.9 ps left
     - not run
     - not run
     - 24,756
     - ``06-clock-tree.rst``
   * - ``grt-07``
     - cf8f848
     - global route with repair (stopped in hold repair)
     - 145,795
     - about 174,000
     - -117.1 (global-route parasitics)
     - -16.6
     - 5,882 endpoints failing before repair, -174 ps
     - 0
     - not run
     - not measured
     - ``07-global-route.rst``
   * - ``route-07b``
     - cf8f848
     - detailed routing, killed out of memory at 20% of iteration 0
     - 145,795
     - about 173,000
     - not measured
     - not measured
     - not repaired after the tree
     - 0
     - not reached
     - not measured
     - ``08-detailed-route.rst``
   * - ``route-07c``
     - cf8f848
     - detailed routing alone on the machine, killed out of memory after 70% of iteration 0 (46.4 GB)
     - 145,795
     - about 173,000
     - not measured
     - not measured
     - not repaired after the tree
     - 0
     - 21,967 at 70% of iteration 0
     - not measured
     - ``08-detailed-route.rst``
   * - ``place-09``
     - 0215174
     - detailed placement
     - not counted (synthesis inputs of ``place-06``)
     - 143,283
     - -62.7
     - -2.7
     - not run
     - not run
     - not run
     - 22,329
     - ``09-first-gds.rst``
   * - ``cts-09``
     - 0215174
     - clock tree with repair, port registers moved to the mean arrival
     - as ``place-09``
     - 167,293
     - -29.2
     - -0.1
     - 8,421 endpoints failing before repair, 1,609 buffers inserted, -87.9 ps left
     - not run
     - not run
     - 24,763
     - ``09-first-gds.rst``
   * - ``grt-09``
     - 0215174
     - global route and antennas, no repair
     - as ``place-09``
     - 167,293
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - 24,763
     - ``09-first-gds.rst``
   * - ``route-09``
     - 0215174
     - detailed routing, stopped at 60% of iteration 1 (one hour each)
     - as ``place-09``
     - 167,293
     - not measured
     - not measured
     - not measured
     - 0
     - 56,557 after iteration 0, 30,626 at 60% of iteration 1
     - 24,763
     - ``09-first-gds.rst``
   * - ``route-10``
     - 8d96397
     - trial route (iteration 0 only), fill, GDS, sign-off of both variants
     - as ``place-09``
     - 167,293
     - -620.3 (sign-off, extracted, func)
     - -114.3
     - sign-off: -26.8 ps at FF in func (71 endpoints), -67.1 ps at SS in capture, -54.3 ps at FF in shift
     - 0
     - 56,557 (router)
     - 24,763
     - ``09-first-gds.rst``
