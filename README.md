# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Routed layout](runs/images/route.png)

The picture shows run `route-15` (commit f3b0bf1, with the tree-delay nets renamed as commit 77eba15 names them), the GDS after the first clean detailed route, drawn by
`flow/gds_image.py`: the routing layers M2 to M7 (M7 in red on top), the power stripes of M8
and M9 as outlines, and the ten SRAM macros along the south edge, whose model has no layout.
The dense M7 columns over the macros' pin channels carry their read and write data north. The placement picture of run `cts-08` is `runs/images/cts.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit 6c091e2 (see the plan, section
RTL freeze). One change after freeze, commit 4c0c13a, gives each matrix-store macro its own copy
of the store write enable, since the one register failed setup at global route and sign-off (see
the plan, section Changes after freeze).

The final database is the first full detailed route: run `route-15` (commit f3b0bf1, see the run
records Clock trees balanced against each other and First clean detailed route). The five clock
trees are now balanced against each other after they are built, by buffers ahead of each clock
multiplexer input, which halved the hold buffers (12,886, 3.85% of the cell area) and took the
middle matrix-store pin channel from 50% to 43% of its area in cells. The router then ended with no
violation after nine iterations in 2 hours 37 minutes, where `route-12`, with the trees
unbalanced, stood at 3,360 violations in that channel after five. The 37 nets of the tree-delay
buffers shared their cells' names, which Verilog does not allow; commit 77eba15 renames them, and
the sign-off database is `route-15`'s with those nets renamed by a script and its final report
and GDS written again (the flow of 77eba15 was not run again).

Sign-off of `route-15` ran both power variants side by side from 12:00, seven jobs each
(`signoff run signoff/triglav_bfd.toml -j 7 --record -D power=...`), and the own checks beside
them; see the run record First clean detailed route for which runs ended. In the `shift` variant
these checks passed: lock, size, design, structure, grid, placement, bench, coverage, equivalence,
macros, crossings, power, parasitics, corners, IR and gate-level simulation. LVS (metal and vias traced
to the cells' pins, since the kit has no LVS deck) and DRC (in the 157 of the die's 782 windows
that the deck ran on, with 89,361 markers in 17 rules that stock blocks break too and that it
does not judge) now pass on the layout, as does sign-off's routing check; the three failed only on their stale
pending rows, which are removed. Open: slack (setup
-182.8 ps at SS in func and bist, 86 endpoints into the memory BIST's mismatch registers; hold
-32.7 ps at FF in func, -104.7 ps at FF in shift and capture), electrical (1,406 pins over the
slew limit at SS, 7 over their capacitance limit), clocks, and the RTL match, which fails for the first
time (2,712 registers' next states differ; cause not found). Each has its row in
`signoff/pending` with its figures. Exceptions pass and clocks stay open (12 port
registers over 5% of the period from the mean arrival, 218 clock pins over the clock slew limit).
Exceptions, SDC, constraints and goals pass too. The `shift` variant had not printed its
final verdict (its faults check and record had not ended), and the `func` variant had run only
its first 20 minutes of checks, when the runs were stopped, so this is not a whole sign-off run. The last whole sign-off of both variants that ran every
check is still that of the trial route `route-10` (`runs/10-whole-signoff.rst`), whose figures
`runs/signoff.csv` holds. Of the own checks on `route-15`, the layout check and the scan
description pass, the four-state reset simulation leaves `reg_irq` unknown with the interrupt
enable written (listed), and the scan shift simulation was stopped in its Verilator build to
leave memory to sign-off, so it has not run on `route-15` (listed).

The worst paths of each mode at SS and FF, from the `shift` variant's timing views, are in
`runs/timing/route-15.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | setup WNS -182.8 ps on 86 endpoints in func and bist on the clean route, an unnamed register into the memory BIST's mismatch registers; TT and FF met; -160.9 ps on the trial route `route-11` | `route-15` sign-off (shift variant), f3b0bf1; `route-11` sign-off slack check, 281cb18 |
| Hold at SS and FF, every mode | no violation | func and bist: -32.7 ps at FF (77 endpoints), -13.0 ps at TT (2), met at SS; shift -104.7 ps at FF (41), capture -104.7 ps at FF (331), shift paths between the alignment's aligned_rows flops | `route-15` sign-off (shift variant), f3b0bf1 |
| Synthesized cells, buffers and ties aside | at most 150,000 | 135,061 (143,821 cell instances in the synthesized netlist, 8,760 of them buffers and ties, own count of `1_2_yosys.v`); 145,795 in all at freeze | `place-17`, e21099f; `place-06`, 6c091e2 |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 143,686 placed; 162,408 standard cells in the final database, taps and fillers aside | `place-11`, 4c0c13a; `route-15`, f3b0bf1, own layout check |
| Utilization | 53% | 51.0% placed, 53.8% in the final database | `place-11`, 4c0c13a; `route-15`, f3b0bf1, own layout check |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `route-15`, f3b0bf1, own layout check |
| Scan chains | 16, lengths within 2% | 16 chains of 1,621 to 1,622 flops | `route-15`, f3b0bf1, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `route-15`, f3b0bf1, own layout check |
| SLVT share | at most 25% of instances | 3.7% | `route-15`, f3b0bf1, own layout check |
| Hold buffers | under 8% of cell area | 3.85% (12,886 buffers, 939.4 um2) in the final database, with the trees balanced against each other; 7.24% (25,082) before, in `route-11` | `route-15`, f3b0bf1, own layout check; `route-11`, 281cb18 |
| Phase tree insertion at SS | balanced | functional mode: means of 686.6, 677.4, 692.1 and 689.6 ps; test mode, with the register tree: 605.3 to 624.3 ps; 66 to 131 ps spread within a tree (placement parasitics) | `cts-15`, f3b0bf1, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines (1,724 of 1,726) and 99.9% of branches (740 of 741), no exclusion | sign-off function checks (`make ci-function`), e21099f |
| Mutants caught | 85% of 30, 70% of 20 more | 93.3% and 85% (28 of 30 and 17 of 20; 86.7% and 80% before the bench caught three survivors); the survivors stay as gaps, listed in `tb/README.rst` | sign-off function checks (`make ci-function`), e21099f |
| Global-route overflow | none | 0, 21.5% of the tracks used, with M2 and M3 derated more and M4 and M6 less; the platform's derating did not end in 30 passes | `grt-15`, f3b0bf1; `grt-11c`, c8213bd |
| Detailed route | clean | the router ends with no violation after nine iterations (2 h 37 min, twelve threads); before the trees were balanced it stopped at 3,360 after five, all in the middle matrix-store pin channel | `route-15`, f3b0bf1; `route-12`, 825dcff |
| Static IR drop | 2.4% func, 3% shift | the IR check passes in the shift variant on the clean route; func: worst 7.0 mV on VDD and 7.7 mV on VSS at 0.70 V, about 1.1%, on the trial route | `route-15` sign-off (shift variant), f3b0bf1; `route-10` sign-off, 8d96397 |
| BIST on the final netlist | passes | every bench run, BIST among them, passes on the final netlist of the clean route (sign-off gate-level check, no cell delays) | `route-15` sign-off (shift variant), f3b0bf1 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off lock, design, bench, mutants and coverage on the RTL, the flow through placement, the early sign-off on the placed database, and the floorplan and scan check with the layout checks' self-tests |
| `make bench` | sign-off lock, design and bench on the RTL (about a minute) |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the clock trees with setup and hold repair, global route with repair and antennas, detailed route and fill, and the final database, netlist and GDS |
| `make flow-eco` | the timing ECO on the final database: hold repair on its extracted parasitics, the touched nets routed again, and the ECO variant's final database and GDS in `build/flow/results/asap7/triglav_bfd/eco` (not yet part of `make signoff`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` for `-D power=func` and `-D power=shift` side by side (`build/signoff/triglav_bfd-func`, `-shift`), then the own checks below |
| `make own-checks` | the own checks on the final layout: chains, phases, SLVT and hold-buffer share, utilization and outline, the scan description, the scan shift simulation and the four-state reset simulation |
| `make scan-description` | regenerate `doc/scan/` from the final database |

Each flow stage reruns only when the content of its inputs, or of an earlier stage's inputs,
has changed. In run `final-09` (commit 0215174, eight threads) synthesis, floorplan and
placement took 21 minutes, the clock tree with its repair 18, and global routing without repair
32; with the layer adjustments of commit 281cb18 global routing took 25 (`grt-11d`), and 15 with
the trees balanced (`grt-15`). The full detailed route of `route-15`, twelve threads, took
2 hours 37 minutes over nine iterations with a peak of 43 GB, so nothing else of size fits beside
it. The trial route stops after the first iteration. Fill, final report and GDS take about 10
minutes. A whole `signoff
run` of both power variants side by side, six jobs each, took 87 minutes on the trial route
(`route-10`), and holds about 11 GB a variant, so nothing larger than a global route fits beside
two of them. The own checks take about 25 to 45 minutes, most of it the Verilator build of the
scan shift simulation, whose build holds about 16 GB, so it does not fit beside two sign-off
runs. Every target that depends on the final GDS (`make signoff`, `own-checks`,
`flow-route-image`, `scan-description`) first brings the flow up to date: after a change to a
stage's inputs it reruns that stage and every later one, a full route among them. The final
database of `route-15` is older than commit 77eba15, which changed the tree stage's inputs, so
these targets rebuild from the tree stage; run the scripts that they call directly to use it as
it is. With `FLOW_ROUTE_TRIAL=1` the route stops after the router's first iteration.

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
