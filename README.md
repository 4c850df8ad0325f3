# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Routed layout](runs/images/route.png)

The picture shows run `route-21` (the flow of commit 8d508dd), the GDS after its clean detailed
route, drawn by `flow/gds_image.py`: the routing layers M2 to M7 (M7 in red on top), the power
stripes of M8 and M9 as outlines, and the ten SRAM macros along the south edge, whose model has
no layout. The dense M7 columns over the macros' pin channels carry their read and write data
north. The placement picture of run `cts-08` is `runs/images/cts.png`.

## Status

The design is **not signed off**. Its newest complete database is `route-21`, and its whole
sign-off (`signoff-21`: `make signoff SIGNOFF_RECORD=1` at commit 8d508dd, run record Whole
sign-off of route-21) ends `SIGNOFF OPEN` in both power variants: 26 checks pass, and slack,
clocks and electrical stay open, each with a row in `signoff/pending`. That `make signoff` ran
the detailed route, GDS and sign-off; the stages from synthesis to global route came from the
build folder, whose content stamps matched the committed files, so it was not a run from an
empty `build/`. The figures below are those of `route-21` unless a row names another run.

The RTL, the sign-off modes and the power sources have changed since `route-21`. STATUS no longer
reads idle while the block holds a report: OUTPUT_BUSY stays high while the matrix store or the
interpolator holds a report's groups, and the bits overlap by a cycle where ingest hands a report
to decoding. The design assertions are off in test mode and until the core reset after it has
acted, and the event toggles are cleared by the register port reset and never by the core reset
(commits 3c22c9b and a2dd5ac). Sign-off
has a fifth mode, `scan_enable`, which times the scan enable change between load and capture
against the scan clocks (commit 96350a1). Static IR is fed from one 50 um bump array with VDD and
VSS alternating, 12 bumps a rail where the earlier pattern had 24 (commit 5185943). None of this
has been through a layout and sign-off yet, so the `scan_enable` mode's slack and the IR drop on
the new array are not known, and the layout figures below are of the earlier RTL. Run `route-22`,
the flow of the current RTL from synthesis, is the layout that will carry them (run record
Route-22).

`route-21` carries the fixes traced on `route-19` (calibrated global-route estimate, 80 ps of
hold uncertainty between scan clocks in the flow's constraints, TT in the repair, each macro
clocked on its read registers' phase, far clock sinks buffered at global route, the BIST's
expected word registered, every `scan_in` port buffered). Against `route-19` capture hold went
from -25.3 ps on 582 endpoints to -2.0 ps on one (a scan input that shift also reaches), clock
slew from 17 pins over (worst 140.5 ps) to 5 (worst 62.7 ps), and `port_buffers` passes. Open:

- Setup -51.7 ps at SS on 93 functional endpoints. The worst path carries five hold buffers
  (about 115 ps) that capture mode's 80 ps between scan clocks asked for, and loses 124 ps of
  clock skew to a fetch clock gate's early tree.
- Hold -0.3 ps (func, `rpt_data[21]`) and -2.0 ps (shift and capture, one scan input) at FF.
- Clock slew: 5 pins 0.5 to 2.7 ps over 60 ps at TT; port skew on 2 of 472 `core_clk` port
  registers (56.0 ps against 52.1), a sink that the global-route stage buffered.
- Signal slew: 78 pins over 0.32 ns at SS, worst 0.4531 ns at a hold buffer's input 45 um from
  its driver; the global-route stage does not report signal slew after its last repairs.

The timing ECO stage has not run on `route-21`. The worst paths of each mode at SS and FF are in
`runs/timing/route-21.rst`. The run-by-run history of the earlier routes is in `runs/README.rst`,
section Status of earlier routes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | open: setup WNS -51.7 ps, 93 endpoints in func (92 in bist), TNS -1.309 ns; worst `g_lane[0].u_lane/next_turn[1]` into `fetched_column[120]`, five hold buffers and 124 ps of clock skew on it; -5.6 ps on one endpoint on `route-19` | `signoff-21` (both variants), flow of 8d508dd; `route-19` whole sign-off, 7b308b3 |
| Hold at SS and FF, every mode | no violation | open: met at TT and SS in every mode; at FF func and bist -0.3 ps (one endpoint, `rpt_data[21]`), shift and capture -2.0 ps (one endpoint, the scan input of `g_lane[0].u_lane/r_sin[41]`); on `route-19` capture -25.3 ps at FF (582 endpoints) and shift -9.5 ps | `signoff-21` (both variants), flow of 8d508dd; `route-19` whole sign-off, 7b308b3 |
| Synthesized cells, buffers and ties aside | at most 150,000 | 135,061 (143,821 cell instances in the synthesized netlist, 8,760 of them buffers and ties, own count of `1_2_yosys.v`); 145,795 in all at freeze | `place-17`, e21099f; `place-06`, 6c091e2 |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 141,752 placed; 168,267 standard cells in the final database, taps and fillers aside | `route-21`, flow of 8d508dd, placement and own layout check |
| Utilization | 53% | 53.9% after the tree stage, 54.4% in the final database (54.0% without taps) | `route-21`, flow of 8d508dd, tree stage and own layout check |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `route-21`, flow of 8d508dd, own layout check |
| Die area (outline frozen with the RTL) | at most 74,400 um2 | 74,347.5 um2, a die of 332.964 x 223.290 um | `signoff-21` (both variants), flow of 8d508dd, goals check |
| Scan chains | 16, lengths within 2% | 16 chains of 1,629 to 1,630 flops (26,068 scan flops) | `route-21`, flow of 8d508dd, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `route-21`, flow of 8d508dd, own layout check |
| SLVT share | at most 25% of instances | 4.2% (7,024 of 168,267) | `route-21`, flow of 8d508dd, own layout check |
| Hold buffers | under 8% of cell area | 6.08% (20,633 buffers, 1,507.4 um2) in the final database; 4.39% (14,614) on `route-19`, whose flow asked for 50 ps between scan clocks, not 80 | `route-21`, flow of 8d508dd, own layout check; `route-19`, 7b308b3 |
| Phase tree insertion at SS | balanced | functional mode: means of 609.4, 615.3, 609.6 and 618.0 ps; test mode, with the register tree: 558.2 to 598.9 ps; 72 to 109 ps spread within a phase tree in functional mode (placement parasitics) | `cts-17`, e21099f, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines (1,724 of 1,726) and 99.9% of branches (740 of 741), no exclusion | sign-off function checks (`make ci-function`), e21099f |
| Mutants caught | 85% of 30, 70% of 20 more | 93.3% and 85% (28 of 30 and 17 of 20; 86.7% and 80% before the bench caught three survivors); the survivors stay as gaps, listed in `tb/README.rst`; the same on the RTL of commit 246ddad | sign-off function checks (`make ci-function`), e21099f and 246ddad |
| Global-route overflow | none | 0, 20.62% of the tracks used, with M2 and M3 derated more and M4 and M6 less; the platform's derating did not end in 30 passes (`grt-11c`, c8213bd) | `route-21`, flow of 2e31de4 (stamps equal to 8d508dd) |
| Detailed route | clean | the router ends with no violation after eight iterations (2 h 50 min, 14 threads, peak 44.8 GB); 2 h 41 min on `route-19` | `route-21`, flow of 8d508dd; `route-19`, 7b308b3 |
| Static IR drop | 2.4% func, 3% shift, from bumps on a 50 um pitch | not run on the 50 um array; on the earlier pattern of 24 bumps a rail (two offset arrays, 35.4 um between VDD and VSS bumps) func 1.00% on VDD and 1.07% on VSS, shift 0.51% and 0.53% | `signoff-21` (both variants), flow of 8d508dd |
| BIST on the final netlist | passes | every bench run, BIST among them, passes on the final netlist (sign-off gate-level check, no cell delays) | `signoff-21` (both variants), flow of 8d508dd |
| Clock port skew and clock slew | port registers within 5% of the period of the mean arrival; clock-tree slew at most 60 ps | open: 5 clock pins over 60 ps at TT in every mode, worst 62.7 ps at an alignment `aligned_rows[40]` register (17, worst 140.5 ps, on `route-19`); port skew over on 2 of 472 `core_clk` port registers, worst `u_interpolator/out_valid_q` at 56.0 ps from the mean (limit 52.1), a sink that global route buffered | `signoff-21` (both variants), flow of 8d508dd; `route-19` whole sign-off, 7b308b3 |
| No control output unknown after reset (four-state simulation) | all 21 known | all 21 known after reset, and `reg_irq` known with IRQ_ENABLE written (EVENTS 00000000); on `route-17` `reg_irq` stayed unknown | `signoff-21` own checks, flow of 8d508dd; `route-17`, e21099f |
| Signal slew and port buffers | within the library limits; a buffer at every port | slew open: 78 pins over the 0.32 ns limit at SS, 27 at TT and FF, worst 0.4531 ns at `hold24286/A` (3 pins on `route-19`); port buffers met, all 16 `scan_in` ports buffered | `signoff-21` (both variants), flow of 8d508dd; `route-19` whole sign-off, 7b308b3 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off lock, design, bench, mutants and coverage on the RTL, the flow through placement, the early sign-off on the placed database, the floorplan and scan check with the layout checks' self-tests, the bump array's pitch check and the check that every input but `test_mode` is timed in some sign-off mode |
| `make bench` | sign-off lock, design and bench on the RTL (about a minute) |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make formal` | the equivalence proofs of four surviving mutants and their failing self-checks (`tb/formal/`, about 9 minutes) |
| `make flow-place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the clock trees with the macro clock chains and setup and hold repair, global route with repair, antennas and far clock sinks buffered at TT, detailed route and fill, and the final database, netlist and GDS |
| `make flow-eco` | the timing ECO on the final database, in two sessions: `scan_in` and `scan_out` port buffers, a clock buffer for far clock sinks over 55 ps at TT, slew, capacitance, setup (sizing only) and hold repair on the extracted parasitics at SS, TT and FF, the touched nets' global route (`make flow-eco-repair` stops here, four threads); then their detailed route (14 threads, alone on the machine; it restarts after DRT-1231 with the named pins' nets unrouted, up to three times), and the ECO variant's final database and GDS in `build/flow/results/asap7/triglav_bfd/eco`. Its detailed route has not yet ended in a run |
| `make signoff FINAL_VARIANT=eco` | `make signoff` on the ECO's layout (the own checks too) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` for `-D power=func` and `-D power=shift` side by side (`build/signoff/triglav_bfd-func`, `-shift`), then the own checks below |
| `make own-checks` | the own checks on the final layout: chains, phases, SLVT and hold-buffer share, utilization and outline, the scan description, the scan shift simulation and the four-state reset simulation |
| `make scan-description` | regenerate `doc/scan/` from the final database |
| `make handoff` | the integration views of the final layout into `build/handoff`: GDS, netlists with and without physical cells, abstract LEF, Liberty models of each mode at SS, TT and FF with a comparison to flat timing, SPEF, self-contained SDC and the pin file, then the view check (`scripts/check_handoff.py`); about 12 minutes |

Each flow stage reruns only when the content of its inputs, or of an earlier stage's inputs,
has changed. In run `route-17` (commit e21099f, eight threads, twelve for detailed routing)
synthesis, floorplan and placement took 23 minutes, the clock tree with its repair 20,
global routing 12 (54 with the repair that the stage now runs, trial `grt-17r`, eight threads), the detailed route 3 hours 5 minutes over eight iterations with a peak of
41 GB, so nothing else of size fits beside it, and fill, final report and GDS about 10. The trial
route stops after the first iteration (`FLOW_ROUTE_TRIAL=1`). A whole `signoff run` of both
power variants side by side, six jobs each, took 90 minutes on `route-21` (67 on `route-19`, 88 on `route-17`, 87 on the trial route
`route-10`), and holds about 11 GB a variant, with peaks that left under 3 GB free beside a 6 GB job, so nothing larger than a global route fits beside two of them. The
own checks take about 25 to 45 minutes, most of it the Verilator build of the scan shift
simulation, whose build holds about 16 GB, so it does not fit beside two sign-off runs. Every
target that depends on the final GDS (`make signoff`, `own-checks`, `flow-route-image`,
`scan-description`) first brings the flow up to date: after a change to a stage's inputs it
reruns that stage and every later one, a full route among them.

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
| `doc/handoff.rst` | the hand-off views, how each is made and what the view check reads |
| `doc/integration.rst` | what a system on chip must give the block: clocks, scan clocks in shift and capture, resets, port budgets, bumps, power and IR drop, known misses |
| `doc/scan/` | chains, stagger, test sequence and time, memory BIST sequence and shift supply current, generated from the final database |
| `runs/` | the runs table and a record of each run that decided something |
| `tb/README.rst` | the testbench runs |
