# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Routed layout](runs/images/route.png)

The picture shows run `route-11` (commit 281cb18), the GDS after the trial route, drawn by
`flow/gds_image.py`: the routing layers M2 to M7 (M7 in red on top), the power stripes of M8
and M9 as outlines, and the ten SRAM macros along the south edge, whose model has no layout.
The dense M7 columns over the macros' pin channels carry their read and write data north. The placement picture of run `cts-08` is `runs/images/cts.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit 6c091e2 (see the plan, section
RTL freeze). One change after freeze, commit 4c0c13a, gives each matrix-store macro its own copy
of the store write enable, since the one register failed setup at global route and sign-off (see
the plan, section Changes after freeze).

The final database is still a trial route (`make flow-final FLOW_ROUTE_TRIAL=1`), the router's
first iteration only: run `route-11` (commit 281cb18, see `runs/11-write-select-and-layers.rst`),
the RTL with the enable's copies and global routing with new layer adjustments, which ended with
no overflow where the platform's did not. Its first iteration leaves 56,669 routing violations,
as many as `route-10`'s 56,557 on the frozen RTL, and the middle matrix-store pin channel is their
largest single source. Sign-off's slack check alone ran on it (see `runs/timing/route-11.rst`):
setup -160.9 ps at SS in func on 200 endpoints, against -620.3 ps on 755 on `route-10`, with TT
and FF met, and hold -74.9 ps at SS in func and -110.1 ps at FF in shift and capture. The other
sign-off checks ran whole on `route-10` only (below). The own layout check and the scan shift
simulation pass on `route-11`, and the four-state reset simulation leaves `reg_irq` unknown with
the interrupt enable written, as on `route-10`.

The first full route of the same global route (`route-12`, see the run record First full
detailed route) came down to 3,360 violations after five iterations and about four hours, every
one of them in the middle matrix-store pin channel, and was stopped without a database. Wider
pin channels with the logic in them capped, tried together with one site of padding on every
cell (`place-13`, `place-13b`, see the run record Wider pin channels with capped logic), failed
detailed placement on 3,070 cells, so the flow keeps the floorplan and placement settings of
`route-11`, and the channel is not yet cleared.

It is not a clean layout, and no timing, power, IR, DRC or LVS figure below is a sign-off figure
of a clean route. Every open item is listed in `signoff/pending` with its figure and cause; its
rows still give the figures of `route-10`, the last database on which sign-off ran whole.

A whole sign-off run of both power variants on the trial route (`route-10`, database of commit
8d96397, see `runs/10-whole-signoff.rst`) ran every check and wrote `runs/signoff.csv`. These
checks passed: lock, design, size, bench, coverage, mutants, gate-level simulation, equivalence,
RTL match, structure, crossings, placement, macros, grid, power, IR, parasitics, corners, SDC,
constraints, exceptions, goals and faults; antenna (the kit has no antenna rules), levels (no
hardened partition), frozen and rebuilt had nothing to judge. The open ones are routing (35,608
violations), DRC, LVS, slack, clocks and electrical, each under its row in `signoff/pending`; the
record check failed only on its stale pending row, which is now removed. Of the own checks, run on
the same database (`runs/09-first-gds.rst`), the layout check, the scan description and the scan
shift simulation pass, and the four-state reset
simulation is open on `reg_irq` with the interrupt enable written.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | setup WNS -160.9 ps on 200 endpoints in func, extracted from the trial route (memory BIST mismatch registers, aligned rows into `wd_in`); -620.3 ps on 755 before the enable's copies; -0.4 ps after the tree | `route-11` sign-off slack check, 281cb18; `route-10` sign-off, 8d96397; `cts-11`, 4c0c13a |
| Hold at SS and FF, every mode | no violation | sign-off on the trial route: func -74.9 ps at SS (58 endpoints) and -36.3 ps at FF (69); shift and capture -105.1 ps at SS and -110.1 ps at FF (202 in capture) | `route-11` sign-off slack check, 281cb18 |
| Synthesized cells, buffers and ties aside | at most 150,000 | 145,795 in all; 146,423 with the enable's copies | `place-06`, 6c091e2; `place-11`, 4c0c13a |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 143,686 placed; 174,554 standard cells in the final database, taps and fillers aside | `place-11`, 4c0c13a; `route-11`, 281cb18 |
| Utilization | 53% | 51.0% placed, 55.0% in the final database | `place-11`, 4c0c13a; `route-11`, 281cb18, own layout check |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `route-11`, 281cb18, own layout check |
| Scan chains | 16, lengths within 2% | 16 chains of 1,621 to 1,622 flops | `route-11`, 281cb18, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `route-11`, 281cb18, own layout check |
| SLVT share | at most 25% of instances | 3.4% | `route-11`, 281cb18, own layout check |
| Hold buffers | under 8% of cell area | 7.24% (25,082 buffers, 1,829.0 um2) in the final database, against 5.30% in `route-10`; 3.85% (12,886, 939.4 um2) after the tree once the trees are balanced against each other, not yet routed | `route-11`, 281cb18, own layout check; `grt-15`, f3b0bf1, count in `runs/15-tree-balance.rst` |
| Phase tree insertion at SS | balanced | means of 564, 611, 615 and 576 ps, 42 to 119 ps spread within a tree (placement parasitics) | `cts-09`, 0215174, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, no exclusion | sign-off function checks, 042b3ca |
| Mutants caught | 85% of 30, 70% of 20 more | 93.3% and 85% (86.7% and 80% before the bench caught three survivors); five survivors stay as gaps, listed in `tb/README.rst` | sign-off function checks (lock, design, bench, mutants, coverage), 042b3ca |
| Global-route overflow | none | 0, 22.8% of the tracks used, with M2 and M3 derated more and M4 and M6 less; the platform's derating did not end in 30 passes | `grt-11d`, 281cb18; `grt-11c`, c8213bd |
| Detailed route | clean | not clean: 56,669 violations after the router's first iteration (trial route); 3,360 after five iterations of a full route, all in the middle matrix-store pin channel, stopped without a database | `route-11`, 281cb18; `route-12`, 825dcff |
| Static IR drop | 2.4% func, 3% shift | func: worst 7.0 mV on VDD and 7.7 mV on VSS at 0.70 V, about 1.1%; the check passes in both variants (static, on the trial route) | `route-10` sign-off, 8d96397 |
| BIST on the final netlist | passes | every bench run, BIST among them, passes on the final netlist of the trial route (sign-off gate-level check, no cell delays) | `route-10` sign-off, 8d96397 |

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
32; with the layer adjustments of commit 281cb18 global routing took 25 (`grt-11d`). Detailed
routing with twelve threads takes 43 to 57 minutes and 41 GB for its first iteration, and on
`route-12` 61, 48, 33, 19 and 15 minutes for the next five, with a peak of 44 GB. No full route
has yet run to its end. The trial route stops after the first iteration, and fill, final report
and GDS then take about 10 minutes. A whole `signoff
run` of both power variants side by side, six jobs each, took 87 minutes on the trial route
(`route-10`), and holds about 11 GB a variant, so nothing larger than a global route fits beside
two of them. The own checks take about 25 to 45 minutes, most of it the Verilator build of the
scan shift simulation. With the final database a trial route, pass `FLOW_ROUTE_TRIAL=1` to every
target that depends on it (`make signoff`, `own-checks`, `flow-route-image`, `scan-description`),
or make starts a full route.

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
