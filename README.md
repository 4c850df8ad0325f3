# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Routed layout](runs/images/route.png)

The picture shows run `route-22` (the flow of commit a2dd5ac), the GDS after its clean detailed
route, drawn by `flow/gds_image.py`: the routing layers M2 to M7 (M7 in red on top), the power
stripes of M8 and M9 as outlines, and the ten SRAM macros along the south edge, whose model has
no layout. The dense M7 columns over the macros' pin channels carry their read and write data
north. The placement picture of run `cts-08` is `runs/images/cts.png`.

## Status

The design is **not signed off**. Its newest complete database is `route-22`, the flow of commit
a2dd5ac, and its whole sign-off (`signoff-22`: `make flow-final && make signoff
SIGNOFF_RECORD=1` with the tree of commit 191feb9, run record Whole sign-off of route-22) ends
`SIGNOFF OPEN` in the `shift` variant: 26 checks pass, and slack, clocks and electrical stay open,
each with a row in `signoff/pending`. In the side-by-side run the `func` variant's routing check
was stopped by the kernel for want of memory; the `func` variant run again alone, eight jobs, ends
`SIGNOFF OPEN` with 27 checks passed (its figures within 2% of the record) and the same open
items. The stages from synthesis to global route came from the build folder, whose content
stamps matched the committed files, so it was not a run from an empty `build/`. The figures below are those of
`route-22` unless a row names another run.

`route-22` carries the RTL, mode and power-source changes made after `route-21`. STATUS no longer
reads idle while the block holds a report: OUTPUT_BUSY stays high while the matrix store or the
interpolator holds a report's groups, and the bits overlap by a cycle where ingest hands a report
to decoding. The design assertions are off in test mode and until the core reset after it has
acted, and the event toggles are cleared by the register port reset and never by the core reset
(commits 3c22c9b and a2dd5ac). Sign-off has a fifth mode, `scan_enable`, which times the scan
enable change between load and capture against the four scan clocks on extracted parasitics
(commit 96350a1): `scan_enable` meets setup by 1272.3 ps at SS and hold by 53.9 ps at FF at the
`SE` pins of the 26,070 scan flops and the ten macro clock gates. Static IR is fed from one 50 um
bump array with VDD and VSS alternating, 12 bumps a rail (commit 5185943), and meets its limits:
1.84% in func (at most 2.4%) and 1.01% in shift (at most 3%). Open:

- Setup -61.1 ps at SS on 80 functional endpoints, 61 of them in decode lane 0. The worst path,
  `next_turn[0]` into `fetched_column[19]`, drives a select through three buffers of 46 to 84
  loads, then seven hold buffers (about 180 ps), and its capture clock, behind the lane's fetch
  clock gate, arrives 72 ps before its launch clock.
- Hold -3.3 ps at FF on 7 endpoints in func and bist, -0.5 ps on one scan input in shift, and
  those eight in capture and `scan_enable`; met at TT and SS.
- Clock slew: one pin 4.5 ps over 60 ps at TT. Port skew is met (on `route-21` 2 of 472 `core_clk`
  port registers were over).
- Signal slew: 93 pins over 0.32 ns at SS, worst 0.4531 ns on the net of a scan flop's `QN` that
  drives two hold buffers and the next flop's scan input.

The flow at this commit is not the flow of `route-22`. It balances each clock gate's subtree
to its tree, adds 10 ps instead of 30 ps to the 50 ps of hold uncertainty between scan clocks
before detailed routing, keeps 20 ps of setup slack through hold repair, repairs slew after each
hold repair at global route, and buffers clock sinks over 45 ps at TT, macro clock pins aside (run
record Route-23). Its run `route-23` (commit 9b8c088) reached global route with no miss on the
stage's own view. A trial route of it (`trial-23`: the first detailed-route iteration only, which
left 46,977 routing violations) was judged by sign-off's slack, clocks and electrical checks in
the func variant: setup -23.4 ps at SS on 15 endpoints; hold -0.6 ps at FF on 2 endpoints in
func and bist, -2.0 ps at FF and -2.4 ps at SS on one scan input each in shift, and -7.9 ps at FF
on 18 `rpt_data` input paths in capture; no clock pin over 60 ps and port skew met; 13 signal pins
over 0.32 ns, worst 0.3346 ns. Those are figures of a layout with routing violations, not of the
block. `route-23` has not been routed in full nor signed off, so `route-22` (the flow of commit
a2dd5ac) stays the last finished layout, and the figures in this README are its own.

The timing ECO stage has not run on `route-22`. The worst paths of each mode at SS and FF are in
`runs/timing/route-22.rst`. The run-by-run history of the earlier routes is in `runs/README.rst`,
section Status of earlier routes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | open: setup WNS -61.1 ps, 80 endpoints in func and in bist, TNS -1.214 ns; worst `g_lane[0].u_lane/next_turn[0]` into `fetched_column[19]`, seven hold buffers and 72 ps of clock skew on it; -51.7 ps on 93 endpoints on `route-21` | `signoff-22` (both variants), flow of a2dd5ac; `signoff-21`, flow of 8d508dd |
| Hold at SS and FF, every mode | no violation | open: met at TT and SS in every mode; at FF func and bist -3.3 ps (7 endpoints, worst `u_interpolator/lower_fields[290]` into `x1_round_q[24]`), shift -0.5 ps (one endpoint, the scan input of `u_align/store_nc[0]`), capture and `scan_enable` those eight; -2.0 ps on one endpoint on `route-21` | `signoff-22` (both variants), flow of a2dd5ac; `signoff-21`, flow of 8d508dd |
| Scan enable change between load and capture | setup and hold met against the scan clocks at SS and FF, with the 2200 ps budget of the test sequence | met: from `scan_enable` to the `SE` pins of 26,070 scan flops and the ten macro clock gates, setup +1272.3 ps at SS and +1801.5 ps at FF, hold +106.6 ps at SS and +53.9 ps at FF, on extracted parasitics in the `scan_enable` mode | `signoff-22` (both variants), flow of a2dd5ac |
| Synthesized cells, buffers and ties aside | at most 150,000 | 134,867 (143,639 cell instances in the synthesized netlist, 8,772 of them buffers and ties, own count of `1_2_yosys.v`); 145,795 in all at freeze | `route-22`, a2dd5ac; `place-06`, 6c091e2 |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 141,615 placed; 166,791 standard cells in the final database, taps and fillers aside | `route-22`, flow of a2dd5ac, placement and own layout check |
| Utilization | 53% | 54.2% in the final database (53.9% without taps) | `route-22`, flow of a2dd5ac, own layout check |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `route-22`, flow of a2dd5ac, own layout check |
| Die area (outline frozen with the RTL) | at most 74,400 um2 | 74,347.5 um2, a die of 332.964 x 223.290 um | `signoff-22` (both variants), flow of a2dd5ac, goals check |
| Scan chains | 16, lengths within 2% | 16 chains of 1,629 to 1,630 flops (26,070 scan flops) | `route-22`, flow of a2dd5ac, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `route-22`, flow of a2dd5ac, own layout check |
| SLVT share | at most 25% of instances | 4.0% (6,690 of 166,791) | `route-22`, flow of a2dd5ac, own layout check |
| Hold buffers | under 8% of cell area | 5.75% (19,452 buffers, 1,422.6 um2) in the final database; 6.08% (20,633) on `route-21` | `route-22`, flow of a2dd5ac, own layout check; `route-21`, 8d508dd |
| Phase tree insertion at SS | balanced | functional mode: means of 609.4, 615.3, 609.6 and 618.0 ps; test mode, with the register tree: 558.2 to 598.9 ps; 72 to 109 ps spread within a phase tree in functional mode (placement parasitics) | `cts-17`, e21099f, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines (1,724 of 1,726) and 99.9% of branches (740 of 741), no exclusion | sign-off function checks (`make ci-function`), e21099f |
| Mutants caught | 85% of 30, 70% of 20 more | 93.3% and 85% (28 of 30 and 17 of 20; 86.7% and 80% before the bench caught three survivors); the survivors stay as gaps, listed in `tb/README.rst`; the same on the RTL of commit 246ddad | sign-off function checks (`make ci-function`), e21099f and 246ddad |
| Global-route overflow | none | 0, 20.92% of the tracks used, with M2 and M3 derated more and M4 and M6 less; the platform's derating did not end in 30 passes (`grt-11c`, c8213bd) | `route-22`, flow of a2dd5ac |
| Detailed route | clean | the router ends with no violation after eight iterations (2 h 35 min, 14 threads, peak 45.9 GB); 2 h 50 min on `route-21` | `route-22`, flow of a2dd5ac; `route-21`, 8d508dd |
| Static IR drop | 2.4% func, 3% shift, from bumps on a 50 um pitch | met on the 50 um array of 12 bumps a rail: func 1.77% on VDD and 1.84% on VSS, shift 0.88% and 1.01%; on the earlier pattern of 24 bumps a rail (`signoff-21`) func 1.00% and 1.07% | `signoff-22` (both variants), flow of a2dd5ac; `signoff-21`, flow of 8d508dd |
| BIST on the final netlist | passes | every bench run, BIST among them, passes on the final netlist (sign-off gate-level check, no cell delays) | `signoff-22` (both variants), flow of a2dd5ac |
| Clock port skew and clock slew | port registers within 5% of the period of the mean arrival; clock-tree slew at most 60 ps | open: 1 clock pin over 60 ps at TT in every mode, `u_interpolator/snr_1_q[97]` at 64.5 ps (5, worst 62.7 ps, on `route-21`); port skew met in every mode and corner, `core_clk` at most 32.3 ps from the mean at SS (limit 52.1) | `signoff-22` (both variants), flow of a2dd5ac; `signoff-21`, flow of 8d508dd |
| No control output unknown after reset (four-state simulation) | all 21 known | all 21 known after reset, and `reg_irq` known with IRQ_ENABLE written (EVENTS 00000000); on `route-17` `reg_irq` stayed unknown | `signoff-22` own checks, flow of a2dd5ac; `route-17`, e21099f |
| Signal slew and port buffers | within the library limits; a buffer at every port | slew open: 93 pins over the 0.32 ns limit at SS, 38 at TT and 50 at FF, worst 0.4531 ns at `hold27876/A` (78 pins at SS on `route-21`); port buffers met, all 16 `scan_in` ports buffered | `signoff-22` (both variants), flow of a2dd5ac; `signoff-21`, flow of 8d508dd |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off lock, design, bench, mutants and coverage on the RTL, the flow through placement, the early sign-off on the placed database, the floorplan and scan check with the layout checks' self-tests, the bump array's pitch check and the check that every input but `test_mode` is timed in some sign-off mode |
| `make bench` | sign-off lock, design and bench on the RTL (about a minute) |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make formal` | the equivalence proofs of four surviving mutants and their failing self-checks (`tb/formal/`, about 9 minutes) |
| `make flow-place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the clock trees with the clock gates' subtrees balanced to their trees, the macro clock chains and setup and hold repair, global route with repair, a slew repair after each hold repair, antennas and far clock sinks buffered at TT, detailed route and fill, and the final database, netlist and GDS |
| `make flow-eco` | the timing ECO on the final database, in two sessions: `scan_in` and `scan_out` port buffers, a clock buffer for far clock sinks over 55 ps at TT, slew, capacitance, setup (sizing only) and hold repair on the extracted parasitics at SS, TT and FF, the touched nets' global route (`make flow-eco-repair` stops here, four threads); then their detailed route (14 threads, alone on the machine; it restarts after DRT-1231 with the named pins' nets unrouted, up to three times), and the ECO variant's final database and GDS in `build/flow/results/asap7/triglav_bfd/eco`. Its detailed route has not yet ended in a run |
| `make signoff FINAL_VARIANT=eco` | `make signoff` on the ECO's layout (the own checks too) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` for `-D power=func` and then `-D power=shift`, eight jobs each (`build/signoff/triglav_bfd-func`, `-shift`), then the own checks below |
| `make own-checks` | the own checks on the final layout: chains, phases, SLVT and hold-buffer share, utilization and outline, the scan description, the scan shift simulation and the four-state reset simulation |
| `make scan-description` | regenerate `doc/scan/` from the final database |
| `make handoff` | the integration views of the final layout into `build/handoff`: GDS, netlists with and without physical cells, abstract LEF, Liberty models of each mode at SS, TT and FF with a comparison to flat timing, SPEF, self-contained SDC and the pin file, then the view check (`scripts/check_handoff.py`); about 17 minutes at six timing sessions |

Each flow stage reruns only when the content of its inputs, or of an earlier stage's inputs,
has changed. In run `route-17` (commit e21099f, eight threads, twelve for detailed routing)
synthesis, floorplan and placement took 23 minutes, the clock tree with its repair 20,
global routing 12, the detailed route 3 hours 5 minutes over eight iterations with a peak of
41 GB, so nothing else of size fits beside it, and fill, final report and GDS about 10. The trial
route stops after the first iteration (`FLOW_ROUTE_TRIAL=1`). In run `route-23` (commit 9b8c088,
eight threads, from an empty `build/`) synthesis to placement took 17 minutes, the clock tree
with its repair 26 and the global-route stage with its repairs 55. `make signoff` runs the two power
variants one after the other, eight jobs each (`SIGNOFF_JOBS`). Side by side, six jobs each, they
took 72 minutes on `route-22` (90 on `route-21`, 67 on `route-19`), but on `route-22` their peaks
passed the machine's 48 GB and the kernel stopped the `func` variant's routing check (run record
Whole sign-off of route-22). The `func` variant alone at eight jobs took 72 minutes. The
own checks take about 25 to 45 minutes, most of it the Verilator build of the scan shift
simulation, whose build holds about 16 GB, so it does not fit beside a sign-off run. Every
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
