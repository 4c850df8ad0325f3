# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Layout after the clock tree](runs/images/cts.png)

The picture shows run `cts-08` (commit bbef93b) after the clock tree and its repair: the ten
macros along the south edge, and the scan flops coloured by their shift phase (phase 0 west to
phase 3 east), with the register-port flops at the end of phase 0.

## Status

The design is **not signed off**. The RTL is frozen at commit 6c091e2 (see the plan, section
RTL freeze). The flow runs through the clock trees with repair and through global routing.
Detailed routing runs out of the machine's 48 GB in its first iteration (runs `route-07b` and `route-07c`), so
fill and GDS have not been reached, `signoff run` has not yet run on a final layout, and no timing, power, IR, DRC or LVS figure below is a sign-off
figure. The own checks on the final layout have run only on the clock-tree database. Every open
item is listed in `signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | setup WNS -29.2 ps after the tree and repair (placement-estimated wires); -117 ps after global-route repair on the older chain order | `cts-08`, bbef93b; `grt-07`, cf8f848 |
| Hold at SS and FF, every mode | no violation | 8,435 endpoints failing after the tree, -87.9 ps left after repair (flow SDC, both corners) | `cts-08`, bbef93b |
| Synthesized cells, buffers and ties aside | at most 150,000 | 145,795 in all | `place-06`, 6c091e2 |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 143,280 placed; 167,205 after the tree | `place-06`, 6c091e2; `cts-08`, bbef93b |
| Utilization | 53% | 50.9% placed, 54.3% after the tree and hold repair | `place-06`, 6c091e2; `cts-08`, bbef93b |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `cts-08`, bbef93b |
| Scan chains | 16, lengths within 2% | 16 chains of 1,621 to 1,622 flops | `cts-08`, bbef93b, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `cts-08`, bbef93b, own layout check |
| SLVT share | at most 25% of instances | 3.7% | `cts-08`, bbef93b, own layout check |
| Hold buffers | under 8% of cell area | 5.3% (17,932 buffers) after the tree; global-route and routed figures not measured | `cts-08`, bbef93b, own layout check |
| Phase tree insertion at SS | balanced | means of 564, 611, 615 and 576 ps, 65 to 120 ps spread within a tree | `cts-08`, bbef93b, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, no exclusion | `make ci` on a clean clone of 07e68a7 |
| Mutants caught | 85% of 30, 70% of 20 more | 86.7% and 80% | `make ci` on a clean clone of 07e68a7 |
| Global-route overflow | none | 0, 23% of the tracks used | `grt-07`, cf8f848 |
| Detailed route | clean | not reached: out of memory after 70% of the first iteration, 46.4 GB | `route-07c`, cf8f848 |
| Static IR drop | 2.4% func, 3% shift | not measured | |
| BIST on the final netlist | passes | passes on RTL only | bench `test=bist`, 6c091e2 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off lock, design, bench, mutants and coverage on the RTL, the flow through placement, the early sign-off on the placed database, and the floorplan and scan check with the layout checks' self-tests |
| `make bench` | sign-off lock, design and bench on the RTL (about a minute) |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the clock trees with setup and hold repair, global route with repair and antennas, detailed route and fill, and the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` for `-D power=func` and `-D power=shift` side by side (`build/signoff/triglav_bfd-func`, `-shift`), then the own checks below |
| `make own-checks` | the own checks on the final layout: chains, phases, SLVT and hold-buffer share, utilization and outline, the scan description, the scan shift simulation and the four-state reset simulation |
| `make scan-description` | regenerate `doc/scan/` from the final database |

Each flow stage reruns only when the content of its inputs, or of an earlier stage's inputs,
has changed. With eight threads, synthesis and placement took about 25 minutes, the clock tree
with its repair about 15 and global routing with its repair over 45 (runs `place-06` on 6c091e2, `cts-08` on bbef93b,
`grt-07` on cf8f848). Detailed routing has not yet finished in a recorded run (see `runs/08-detailed-route.rst`),
so the time to GDS and the time of a whole `signoff run` are not known. Sign-off's gate-level check simulates the twelve
bench runs four times on each of two netlists of about 170,000 cells, so expect hours.

`build/` holds every result and is not committed. Make it a link to a folder under
`/var/cache` if you want results to outlive the checkout.

## Tools

The project needs the tools of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3
with `tkinter`, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
signs the block off. `.ci/run` checks for the
tools and installs the Debian packages it uses (make, python3, git, patch, and python3-tk when
the Python on the path has no `tkinter`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, arithmetic, internal interfaces, budgets, clocking, scan, floorplan, power |
| `doc/interface.rst` | ports, registers, report and output formats, tone map, resets |
| `doc/constraints.rst` | modes, clocks, port budgets and every timing exception with its reason |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | the runs table and a record of each run that decided something |
| `tb/README.rst` | the testbench runs |
