# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Placed layout](runs/images/place.png)

The picture shows run `place-03` (commit 11351ad) after detailed placement: the ten macros along the south
edge, and the scan flops coloured by their shift phase (phase 0 west to phase 3 east).

## Status

The design is **not signed off**. The RTL, its reference model and testbench, the constraints
for all four modes and the flow through placement are in place. Clock trees, routing, GDS and
the full sign-off run are not done yet, so no timing, power, IR or layout figure below is a
sign-off figure. Every open item is listed in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 11351ad |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, placed WNS no worse than -52 ps | WNS -155.1 ps after detailed placement, before repair (estimated wires); the retimed decode path of 3f7b1e2 is not placed yet | `place-03`, 11351ad |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 163,576 | `place-03`, 11351ad |
| Synthesized cells, buffers and ties aside | at most 150,000 | about 135,100 (144,026 in all), size check passes | `synth-04`, 3f7b1e2 |
| Utilization at floorplan | 53% | 50.9% | `place-03`, 11351ad |
| Outline | 3:2, long side north | 339.3 x 226.3 um core, 1.500:1 (commit 175e8db resizes it to 328.6 x 219.0 um for the smaller netlist; not yet placed by a recorded run) | `place-03`, 11351ad |
| Scan chains | 16, lengths within 2% | 16 chains of 1,642 to 1,643 flops | `place-03`, 11351ad |
| Scan flops on one phase | at most 26% | 25.0% each | `place-03`, 11351ad |
| SLVT share | at most 25% of instances | 3.7% (placement, before repair) | `place-03`, 11351ad |
| Mutants caught | 85% of 30, 70% of 20 more | 86.7% and 80% | CI sign-off run, 11351ad |
| Hold buffers | under 8% of cell area | not measured (no clock tree yet) | |
| Static IR drop | 2.4% func, 3% shift | not measured | |
| Setup and hold in every mode at SS and FF | no violation | not measured (no routed layout) | |
| BIST on the final netlist | passes | passes on RTL only | bench `test=bist`, 11351ad |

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
has changed. A full run from a clean checkout to GDS takes about three hours with eight
threads, and `signoff run` on the routed block several more, most of it in the gate-level
simulations.

`build/` holds every result and is not committed. Make it a link to a folder under
`/var/cache` if you want results to outlive the checkout.

## Tools

The project needs the tools of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3,
and the `signoff` command, which is the project's sign-off. `.ci/run` checks for them and
installs the Debian packages it uses.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, arithmetic, internal interfaces, budgets, clocking, scan, floorplan, power |
| `doc/interface.rst` | ports, registers, report and output formats, tone map, resets |
| `doc/constraints.rst` | modes, clocks, port budgets and every timing exception with its reason |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | the runs table and a record of each run that decided something |
| `tb/README.rst` | the testbench runs |
