# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Routed layout](runs/images/route.png)

The picture shows run `route-19` (commit 7b308b3), the GDS after its clean detailed route, drawn by
`flow/gds_image.py`: the routing layers M2 to M7 (M7 in red on top), the power stripes of M8
and M9 as outlines, and the ten SRAM macros along the south edge, whose model has no layout.
The dense M7 columns over the macros' pin channels carry their read and write data north. The placement picture of run `cts-08` is `runs/images/cts.png`. No picture of `route-21` is
committed, since only its trial route, with routing violations, has a GDS.

## Status

The design is **not signed off**. Its newest complete database is `route-19`, the flow of commit
7b308b3 from synthesis to GDS, and its whole sign-off (`make signoff SIGNOFF_RECORD=1` at commit
18a9e5a, run record Whole sign-off of route-19) ends `SIGNOFF OPEN` in both power variants: 26
checks pass, and slack, clocks and electrical stay open, each with a row in `signoff/pending`. The
own checks pass on the same database. The figures below are those of `route-19` unless a row
names another run.

The misses of `route-19` were traced and their fixes are in the flow since, but no route has yet
been made from them:

- Capture hold (-25.3 ps at FF): the global-route estimate read the clock tree 20 to 45 ps slow
  and capture hold 20 ps optimistic (run record Hold correlation between global route and
  sign-off). Global route now estimates with calibrated layer values, the flow's constraints
  carry 30 ps more hold uncertainty between scan clocks, and TT joins the repair (commit 504e303).
- Macro read data crossing scan clocks: each macro is clocked on its read registers' phase,
  100 ps ahead of them (commit 345b9e0, the plan's section Macro clocks).
- Clock slew at TT (17 pins): global route buffers clock sinks over 50 ps at TT on its own
  parasitics (commit 345b9e0).
- Setup -5.6 ps at SS: the memory BIST's expected word is a register (commit 246ddad).
- `scan_in[3]` without a buffer: scan stitching buffers every `scan_in` port (commit f115ac8).

Run `route-21`, the flow of commit 2e31de4 with all of these, has reached global route with no
miss on that stage's own view: no overflow (20.62% of the tracks), setup +0.1 ps, hold at the
10 ps margin with 80 ps between scan clocks, and no clock pin over 60 ps at TT (run record
Route-21 to global route). A trial route of it (run `trial-21`, commit 8fa1c0a, first router
iteration only, 49,752 routing violations) read at sign-off's timing (slack, clocks and electrical
only, func variant; worst paths in `runs/timing/trial-21.rst`): capture hold -2.3 ps at FF on one endpoint against
-25.3 ps on 582, hold met at TT and SS, but setup -61.3 ps at SS on 101 functional endpoints that
carry hold buffers for the flow's extra 30 ps between scan clocks, 89 signal pins over the slew
limit, 6 clock pins over 60 ps at TT (worst 73.1 ps against 140.5) and 2 port registers over the
port skew (run record Trial route of route-21 and its timing). Its full detailed route has not
run, so `make flow-final` and every target after it starts there. Its tree stage left hold at -85.8 ps on capture paths between
stripes whose setup slack is smaller than the hold they ask for, which only the global-route
repair met, on its own estimate.

The worst paths of each mode at SS and FF on `route-19` are in `runs/timing/route-19.rst`. The
run-by-run history of the earlier routes is in `runs/README.rst`, section Status of earlier
routes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | setup WNS -5.6 ps on one endpoint in func and bist (the memory BIST's polarity tag into its mismatch registers); -50.7 ps on 46 endpoints on `route-17` | `route-19` whole sign-off (both variants), 7b308b3; `route-17` whole sign-off, e21099f |
| Hold at SS and FF, every mode | no violation | func and bist met; capture -25.3 ps at FF (582 endpoints), -6.1 ps at TT (64), -20.0 ps at SS (488); shift -9.5 ps at FF, -1.5 ps at TT and -1.3 ps at SS, one endpoint each; on `route-17` capture -44.0 ps at FF (334) and shift -9.2 ps at FF (15) | `route-19` whole sign-off (both variants), 7b308b3; `route-17` whole sign-off, e21099f |
| Synthesized cells, buffers and ties aside | at most 150,000 | 135,061 (143,821 cell instances in the synthesized netlist, 8,760 of them buffers and ties, own count of `1_2_yosys.v`); 145,795 in all at freeze | `place-17`, e21099f; `place-06`, 6c091e2 |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 142,076 placed; 161,967 standard cells in the final database, taps and fillers aside | `route-19`, 7b308b3, placement and own layout check |
| Utilization | 53% | 50.7% placed, 53.6% in the final database | `route-19`, 7b308b3, placement and own layout check |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `route-19`, 7b308b3, own layout check |
| Die area (outline frozen with the RTL) | at most 74,400 um2 | 74,347.5 um2, a die of 332.964 x 223.290 um | `route-19`, 7b308b3, `flow/config.mk` |
| Scan chains | 16, lengths within 2% | 16 chains of 1,621 to 1,622 flops | `route-19`, 7b308b3, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `route-19`, 7b308b3, own layout check |
| SLVT share | at most 25% of instances | 4.5% | `route-19`, 7b308b3, own layout check |
| Hold buffers | under 8% of cell area | 4.39% (14,614 buffers, 1,065.4 um2) in the final database; 3.06% (10,075) in `route-17`, 7.24% (25,082) in `route-11` before the trees were balanced | `route-19`, 7b308b3, own layout check; `route-17`, e21099f; `route-11`, 281cb18 |
| Phase tree insertion at SS | balanced | functional mode: means of 609.4, 615.3, 609.6 and 618.0 ps; test mode, with the register tree: 558.2 to 598.9 ps; 72 to 109 ps spread within a phase tree in functional mode (placement parasitics) | `cts-17`, e21099f, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines (1,724 of 1,726) and 99.9% of branches (740 of 741), no exclusion | sign-off function checks (`make ci-function`), e21099f |
| Mutants caught | 85% of 30, 70% of 20 more | 93.3% and 85% (28 of 30 and 17 of 20; 86.7% and 80% before the bench caught three survivors); the survivors stay as gaps, listed in `tb/README.rst`; the same on the RTL of commit 246ddad | sign-off function checks (`make ci-function`), e21099f and 246ddad |
| Global-route overflow | none | 0, 20.3% of the tracks used, with M2 and M3 derated more and M4 and M6 less; the platform's derating did not end in 30 passes | `route-19`, 7b308b3; `grt-11c`, c8213bd |
| Detailed route | clean | the router ends with no violation after eight iterations (2 h 41 min, 14 threads; 2 h 57 min at twelve on `route-17`); before the trees were balanced it stopped at 3,360 after five, all in the middle matrix-store pin channel | `route-19`, 7b308b3; `route-17`, e21099f; `route-12`, 825dcff |
| Static IR drop | 2.4% func, 3% shift | func 0.82% on VDD and 1.05% on VSS; shift 0.48% and 0.55% (static, at the 192 points of the power sources) | `route-19` whole sign-off, 7b308b3 |
| BIST on the final netlist | passes | every bench run, BIST among them, passes on the final netlist (sign-off gate-level check, no cell delays) | `route-19` whole sign-off, 7b308b3 |
| Clock port skew and clock slew | port registers within 5% of the period of the mean arrival; clock-tree slew at most 60 ps | port skew met; clock slew open: 17 clock pins over 60 ps at TT, worst 140.5 ps at `u_interpolator/snr_1_q[101]`, in every mode; on `route-17` 90 pins over (worst 144.6 ps) and 14 port registers up to 53.7 ps from the mean (limit 52.1) | `route-19` whole sign-off (both variants), 7b308b3; `route-17` whole sign-off, e21099f |
| No control output unknown after reset (four-state simulation) | all 21 known | all 21 known after reset, and `reg_irq` known with IRQ_ENABLE written (EVENTS 00000000); on `route-17` `reg_irq` stayed unknown | `route-19` own checks, 7b308b3; `route-17`, e21099f |
| Signal slew and port buffers | within the library limits; a buffer at every port | open: 3 pins over the 0.32 ns slew limit at SS (worst 0.3222 ns; 229, worst 0.47 ns, on `route-17`); the `scan_out` ports are buffered, `scan_in[3]` is not; scan stitching buffers all 16 `scan_in` ports since commit f115ac8 (trial `place-20`), not yet routed | `route-19` whole sign-off (both variants), 7b308b3; `route-17` whole sign-off, e21099f |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off lock, design, bench, mutants and coverage on the RTL, the flow through placement, the early sign-off on the placed database, and the floorplan and scan check with the layout checks' self-tests |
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
power variants side by side, six jobs each, took 67 minutes on `route-19` (88 on `route-17`, 87 on the trial route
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
