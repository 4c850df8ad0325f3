# Triglav-BFD

Triglav-BFD is the beamforming feedback decompressor of a Wi-Fi 7 access point. It takes each
station's compressed beamforming report on a 128-bit stream, rebuilds the 4 x Nc steering
matrix of every feedback group with Givens and diagonal-phase rotations, aligns the phase of
each group to the one before, and interpolates a matrix for every data tone onto a 256-bit
stream to the precoder. It is one flat ASAP7 block at 960 MHz with ten 256 x 128 SRAM macros,
a register port on its own 250 MHz clock, and full scan on 16 chains shifted by four staggered
clocks.

![Routed layout](runs/images/route.png)

The picture shows run `route-17` (commit e21099f), the GDS after its clean detailed route, drawn by
`flow/gds_image.py`: the routing layers M2 to M7 (M7 in red on top), the power stripes of M8
and M9 as outlines, and the ten SRAM macros along the south edge, whose model has no layout.
The dense M7 columns over the macros' pin channels carry their read and write data north. The placement picture of run `cts-08` is `runs/images/cts.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit 6c091e2 (see the plan, section
RTL freeze). Four changes came after freeze, each with the report or test that called for it (see the
plan, section Changes after freeze): commit 4c0c13a gives each matrix-store macro its own copy of
the store write enable (setup at global route and sign-off); commit dc41b24 keeps the enable's
own register, which synthesis had merged with those copies so that sign-off's RTL match failed
on `route-15`; commit e21099f builds each CORDIC step's adders as `carry_add` modules, since
synthesized again they came out as ripple chains that missed setup by 181.6 ps at placement;
commit 19bd56c gives the register port's event toggles the core reset, since the four-state
reset simulation of every final netlist so far left `reg_irq` unknown. No route has yet been
made from the last of these: on the synthesized netlist of that RTL the four-state simulation
passes.

The newest complete database is `route-17`: the flow of commit e21099f (with the slew and
capacitance margins of commit 9460d10) run by `make flow-final` from synthesis to GDS, with no
hand edit (run record Route of the frozen RTL's fixes). Placement met setup at SS (+43.3 ps,
141,745 cells), the tree stage left setup met and hold at -29.9 ps on report-stream input
registers, global routing ended with no overflow, and the router ended with no violation after
eight iterations (2 hours 57 minutes, twelve threads, 40.2 GB at its peak).

`route-18`, the flow of commit b4e34a0 (scan stitching that buffers the `scan_out` ports, and
repair of slew, setup and hold at global route with the 10 ps hold margin), was stopped in the
detailed router's second iteration (its first took 53 minutes and left 30,953 violations, as on
`route-17`), so that the machine could take the flow of the current commit, which supersedes it,
to global route; it will not be completed. Its
placement met setup at SS (+42.2 ps), the tree stage ended with setup +0.3 ps and hold stopped
at -56.4 ps, and the global-route stage's repair ended with setup +3.5 ps and hold +10.0 ps on
its own view (1,025 hold buffers, no overflow, no antenna violation). That hold repair stalled
for about 1,280 iterations at -30.6 ps on an alignment register whose leaf clock driver stands
beyond two macros from it (run record Clock slew at global route).

The flow has changed again since `route-18` began, and no detailed route of the changes exists:
the RTL change of commit 19bd56c, and in the tree stage (commit ee766ec) sink clusters of 15
within 25 um, leaf clock drivers moved next to their loads, the macros' clock gates sized to
`ICGx4`, and early port registers buffered. On `route-18`'s stage databases these took the clock
pins over 60 ps of slew at SS at global route from 352 to 270 (clusters) and 293 (driver moves),
and the worst port register offset from the mean from 43.3 to 21.9 ps (run record Clock slew at
global route). `route-17`'s sign-off calls for 21 ps of hold margin at global route, which one
stage's repair cannot carry (run record Repair at global route, and the scan_out buffers at
placement). `route-19` is the flow of the current commit, run by `make flow-grt` from synthesis:
placement met setup at SS (+31.4 ps, 142,076 cells, 50.7%), sign-off's early checks and the
floorplan and scan check pass on it, and the tree stage moved 47 leaf clock drivers, sized the ten
macro clock gates and brought the port registers within 29.2 ps of the mean, ending with setup
+0.1 ps and hold stopped at -40.0 ps (run record Clock slew at global route). Its global-route stage routed with no overflow and
repaired slew and setup (+1.5 ps), and its hold repair went from -38.8 to -25.0 ps and then
stalled on one endpoint, as `route-18`'s had; it was stopped there, so `make signoff` at the
current commit reruns the flow from global route when the stages before it are kept, and from
synthesis otherwise.

The last whole sign-off is that of `route-17`, run by `make signoff SIGNOFF_RECORD=1` at commit
f256d65: both power variants side by side, six jobs each, 88 minutes, each to its final verdict,
then the own checks (run record Whole sign-off of route-17; `runs/signoff.csv` holds its
figures). Both variants end `SIGNOFF FAIL` with 25 checks passed: lock, size, design, structure,
grid, placement, bench, coverage, mutants, equivalence, macros, crossings, power, IR, parasitics,
corners, gate-level simulation, LVS (metal and vias traced to the cells' pins, since the kit has
no LVS deck), DRC (in the 157 of the die's 782 windows that the deck drew), routing, exceptions,
SDC, constraints, goals and faults. The RTL match failed only on its own pending row: the final
netlist matches the RTL, so the row is removed. Open: slack (setup -50.7 ps at SS in func and
bist on 46 endpoints, the memory BIST's polarity tag into its mismatch registers; hold met in
func and bist, -44.0 ps at FF in capture on 334 endpoints and -9.2 ps at FF in shift on 15),
electrical (229 pins over the slew limit at SS, worst 0.47 ns; the 16 `scan_out` ports have no
buffer), clocks (14 port registers 53.7 ps at worst from the mean arrival at SS, against 52.1;
90 clock pins over the 60 ps clock slew at TT, worst 144.6 ps). Each has its row in
`signoff/pending` with its figures and cause. Of the own checks, the layout check, the scan
description and the scan shift simulation (all 16 chains flushed through the final netlist with
the four scan clocks staggered) pass; the four-state reset simulation leaves `reg_irq` unknown
with the interrupt enable written (listed).

The timing ECO stage (`make flow-eco`) has not yet given a routed database. On `route-17` it
buffered the 16 `scan_out` ports and repaired slew, capacitance, setup (by sizing) and hold on
its own view (setup from -50.9 to +0.8 ps, hold from -44.9 to +10.0 ps, 2,794 cells added), and
global routing of the touched nets took seconds, but the detailed router worked through the whole
die at the pace and memory of a full route (39.4 GB) and stopped 41 minutes into its first
iteration on a pin without an access point (run record Timing ECO on route-17). It is not part
of `make signoff`; repair before detailed routing is the next step.

The worst paths of each mode at SS and FF on `route-17`, from the `shift` variant's timing
views, are in `runs/timing/route-17.rst`; those of `route-15` in `runs/timing/route-15.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 4x4 MU at Ng = 4 | at most 18 cycles per group | 18.0 | bench `test=workload`, 6c091e2 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1041.6 ps, no violation | setup WNS -50.7 ps on 46 endpoints in func and bist (the memory BIST's polarity tag into its mismatch registers); -182.8 ps on 86 endpoints on `route-15` | `route-17` whole sign-off (both variants), e21099f; `route-15` sign-off (shift variant), f3b0bf1 |
| Hold at SS and FF, every mode | no violation | func and bist met (+0.2 ps at FF); capture -44.0 ps at FF (334 endpoints), -25.5 ps at TT (58), -11.4 ps at SS (23); shift -9.2 ps at FF (15), -11.4 ps at SS (4), scan-input and interpolator paths; on `route-15` func -32.7 ps and shift and capture -104.7 ps at FF | `route-17` whole sign-off (both variants), e21099f; `route-15` sign-off (shift variant), f3b0bf1 |
| Synthesized cells, buffers and ties aside | at most 150,000 | 135,061 (143,821 cell instances in the synthesized netlist, 8,760 of them buffers and ties, own count of `1_2_yosys.v`); 145,795 in all at freeze | `place-17`, e21099f; `place-06`, 6c091e2 |
| Placed instances | about 50,000 (estimate), ceiling 100,000 | 141,745 placed; 157,691 standard cells in the final database, taps and fillers aside | `place-17`, e21099f; `route-17`, e21099f, own layout check |
| Utilization | 53% | 50.7% placed, 53.2% in the final database | `place-17`, e21099f; `route-17`, e21099f, own layout check |
| Outline | 3:2, long side north | 328.64 x 218.97 um core, 1.501:1 | `route-17`, e21099f, own layout check |
| Scan chains | 16, lengths within 2% | 16 chains of 1,621 to 1,622 flops | `route-17`, e21099f, own layout check |
| Scan flops on one phase | at most 26% | 25.0% each, every flop on its chain's phase tree | `route-17`, e21099f, own layout check |
| SLVT share | at most 25% of instances | 4.4% | `route-17`, e21099f, own layout check |
| Hold buffers | under 8% of cell area | 3.06% (10,075 buffers, 734.6 um2) in the final database; 3.85% (12,886) in `route-15`, 7.24% (25,082) in `route-11` before the trees were balanced | `route-17`, e21099f, own layout check; `route-15`, f3b0bf1; `route-11`, 281cb18 |
| Phase tree insertion at SS | balanced | functional mode: means of 609.4, 615.3, 609.6 and 618.0 ps; test mode, with the register tree: 558.2 to 598.9 ps; 72 to 109 ps spread within a phase tree in functional mode (placement parasitics) | `cts-17`, e21099f, tree report |
| Coverage | 90% of lines and branches | 99.9% of lines (1,724 of 1,726) and 99.9% of branches (740 of 741), no exclusion | sign-off function checks (`make ci-function`), e21099f |
| Mutants caught | 85% of 30, 70% of 20 more | 93.3% and 85% (28 of 30 and 17 of 20; 86.7% and 80% before the bench caught three survivors); the survivors stay as gaps, listed in `tb/README.rst` | sign-off function checks (`make ci-function`), e21099f |
| Global-route overflow | none | 0, 20.5% of the tracks used, with M2 and M3 derated more and M4 and M6 less; the platform's derating did not end in 30 passes | `grt-17`, e21099f; `grt-11c`, c8213bd |
| Detailed route | clean | the router ends with no violation after eight iterations (2 h 57 min, twelve threads); before the trees were balanced it stopped at 3,360 after five, all in the middle matrix-store pin channel | `route-17`, e21099f; `route-12`, 825dcff |
| Static IR drop | 2.4% func, 3% shift | func 0.93% on VDD and 1.30% on VSS; shift 0.57% and 0.55% (static, at the 192 points of the power sources) | `route-17` whole sign-off, e21099f |
| BIST on the final netlist | passes | every bench run, BIST among them, passes on the final netlist (sign-off gate-level check, no cell delays) | `route-17` whole sign-off, e21099f |
| Clock port skew and clock slew | port registers within 5% of the period of the mean arrival; clock-tree slew at most 60 ps | open: 14 of 472 `core_clk` port registers at SS up to 53.7 ps from the mean (limit 52.1); 90 clock pins over 60 ps at TT, worst 144.6 ps, on leaf nets routed on M2 and M3; the tree-stage changes of ee766ec brought pins over 60 ps at SS at global route from 352 to 270 and 293 (trials, stage parasitics) and the worst port offset at the tree stage to 21.9 ps (29.2 ps on `route-19`), not yet routed or signed off | `route-17` whole sign-off, e21099f; trials `ctsA`, `leafg`, `port`, ee766ec; `route-19`, 7b308b3 |
| No control output unknown after reset (four-state simulation) | all 21 known | open: `reg_irq` unknown in 64 of 64 samples with IRQ_ENABLE written on the final netlist; with the RTL of 19bd56c all 21 known on its synthesized netlist, no final netlist yet | `route-17` own checks, e21099f; synthesized netlist, 19bd56c |
| Signal slew and port buffers | within the library limits; a buffer at every port | open: 229 pins over the 0.32 ns slew limit at SS (worst 0.47 ns); the 16 `scan_out` ports unbuffered (stitching buffers them from commit c33dd4e, not yet routed) | `route-17` whole sign-off, e21099f |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off lock, design, bench, mutants and coverage on the RTL, the flow through placement, the early sign-off on the placed database, and the floorplan and scan check with the layout checks' self-tests |
| `make bench` | sign-off lock, design and bench on the RTL (about a minute) |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make flow-place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the clock trees with setup and hold repair, global route with repair and antennas, detailed route and fill, and the final database, netlist and GDS |
| `make flow-eco` | the timing ECO on the final database: `scan_out` port buffers, slew, capacitance, setup (sizing only) and hold repair on its extracted parasitics, the touched nets routed again, and the ECO variant's final database and GDS in `build/flow/results/asap7/triglav_bfd/eco` (four threads; not yet part of `make signoff`, and its detailed route has not yet ended in a run) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` for `-D power=func` and `-D power=shift` side by side (`build/signoff/triglav_bfd-func`, `-shift`), then the own checks below |
| `make own-checks` | the own checks on the final layout: chains, phases, SLVT and hold-buffer share, utilization and outline, the scan description, the scan shift simulation and the four-state reset simulation |
| `make scan-description` | regenerate `doc/scan/` from the final database |

Each flow stage reruns only when the content of its inputs, or of an earlier stage's inputs,
has changed. In run `route-17` (commit e21099f, eight threads, twelve for detailed routing)
synthesis, floorplan and placement took 23 minutes, the clock tree with its repair 20,
global routing 12 (54 with the repair that the stage now runs, trial `grt-17r`, eight threads), the detailed route 3 hours 5 minutes over eight iterations with a peak of
41 GB, so nothing else of size fits beside it, and fill, final report and GDS about 10. The trial
route stops after the first iteration (`FLOW_ROUTE_TRIAL=1`). A whole `signoff run` of both
power variants side by side, six jobs each, took 88 minutes on `route-17` (87 on the trial route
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
| `runs/` | the runs table and a record of each run that decided something |
| `tb/README.rst` | the testbench runs |
