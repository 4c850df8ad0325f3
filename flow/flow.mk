# Triglav-BFD implementation flow through placement

FLOW_CONFIG  ?= flow/config.mk
FLOW_WORK    ?= build/flow
FLOW_THREADS ?= 8
# Detailed routing runs alone on the machine: its own pinned thread count.
# Its memory hardly depends on the count (39.4 GB at four threads in the ECO
# stage on route-17, 40.2 GB at twelve for route-17's full route), so it
# takes all but one of the machine's 15 cores.
FLOW_ROUTE_THREADS ?= 14
# A trial route stops after the router's first iteration and skips the
# antenna repair after it, which on this block takes under an hour against
# about an hour for each later iteration (route-09), so that a GDS and a
# first sign-off can follow the same day. It leaves routing violations:
# make flow-final FLOW_ROUTE_TRIAL=1
FLOW_ROUTE_TRIAL ?=
FLOW_ROUTE_ARGS = $(if $(FLOW_ROUTE_TRIAL),DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/triglav_bfd/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/triglav_bfd/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/triglav_bfd/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
# The layout that sign-off, the own checks and the pictures read: the flow's
# own final database (base) or the timing ECO's on it (eco)
FINAL_VARIANT ?= base
FINAL_RESULTS  = $(FLOW_WORK)/results/asap7/triglav_bfd/$(FINAL_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the flow's list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs, hashed: a stage reruns when the content of its inputs or of
# an earlier stage's inputs changes, never on a date alone. The flow's
# command-line settings count as synthesis inputs (FLOW_ARGS_synth), so that
# this file's stage rules can change without a new synthesis.
# The testbench's entry in design.json is left out, so that a new bench run
# reruns no stage.
FLOW_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
FLOW_DESIGN_KEYS  = $(shell python3 -c "import hashlib, json; d = json.load(open('design.json')); d.pop('bench'); print(hashlib.sha256(json.dumps(d, sort_keys=True).encode()).hexdigest())")
FLOW_INPUTS_synth     = $(FLOW_DESIGN_FILES) constraints/flow.sdc constraints/*.tcl flow/constraints.tcl \
                        $(FLOW_CONFIG) flow/synth_keep.tcl
FLOW_ARGS_synth       = $(FLOW_DONT_USE) $(FLOW_DESIGN_KEYS)
FLOW_INPUTS_floorplan = $(FLOW_STAMPS)/synth.sha flow/keep_clock_muxes.tcl flow/floorplan.tcl flow/pins.tcl pins/north.order \
                        flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
FLOW_INPUTS_place     = $(FLOW_STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_report.tcl
FLOW_INPUTS_repair    = $(FLOW_STAMPS)/place.sha flow/repair_report.tcl
FLOW_INPUTS_cts       = $(FLOW_STAMPS)/place.sha flow/backend.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/clock_leaf_place.tcl flow/tree_balance.tcl flow/port_clock.tcl \
                        flow/tree_report.tcl flow/macro_clock.tcl flow/clock_sinks.tcl flow/clock_chain.tcl flow/gate_balance.tcl flow/scan_hold_margin.tcl
FLOW_INPUTS_grt       = $(FLOW_STAMPS)/cts.sha flow/grt_setup.tcl flow/grt_clock.tcl flow/clock_sinks.tcl flow/layer_rc_estimate.tcl flow/scan_hold_margin.tcl
FLOW_INPUTS_route     = $(FLOW_STAMPS)/grt.sha
FLOW_ARGS_route       = $(FLOW_ROUTE_ARGS)
FLOW_INPUTS_finish    = $(FLOW_STAMPS)/route.sha flow/layer_rc.tcl flow/backend.mk

.PHONY: flow-synth flow-floorplan flow-place flow-repair flow-cts flow-grt flow-route flow-final flow-check flow-image flow-route-image flow-clean FORCE

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-repair: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_INPUTS_$*) | cut -d ' ' -f 1; echo '$(FLOW_ARGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha
$(FLOW_STAMPS)/repair.sha: $(FLOW_STAMPS)/place.sha
$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha
$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.sha
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha
$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/route.sha

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_STAMPS)/repair.sha | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

# Clock tree with timing repair, which starts from detailed placement
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts

# Global route with repair and antennas, judged before detailed routing
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $@
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) $(FLOW_ROUTE_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist and GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/finish.sha | $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

# Timing ECO on the routed database
# Repair reads the final report's parasitics in both corners, and only the
# nets that it touches are routed again. Its database is a flow variant of
# its own, finished and streamed like the base one. Repair, placement and the
# touched nets' global route run in one session (eco.tcl, four threads),
# which saves 6_0_eco_grt.odb; the detailed route runs in a second session
# from that database (eco_route.tcl), alone on the machine like the flow's
# own route, so that a stopped route restarts there.
FLOW_ECO_RESULTS   = $(FLOW_WORK)/results/asap7/triglav_bfd/eco
FLOW_INPUTS_eco    = $(FLOW_STAMPS)/finish.sha flow/eco.tcl flow/clock_sinks.tcl
FLOW_ECO_BUFFERS  ?= 2
FLOW_ECO_THREADS  ?= 4
# Clock sinks slower than this at the typical corner get a buffer of their own (ps)
FLOW_ECO_CLOCK_SLEW ?= 55
FLOW_ARGS_eco      = $(FLOW_ECO_BUFFERS) $(FLOW_ECO_THREADS) $(FLOW_ECO_CLOCK_SLEW)
FLOW_INPUTS_eco_route = $(FLOW_STAMPS)/eco.sha flow/eco_route.tcl
FLOW_ECO_ROUTE_RETRIES ?= 3
FLOW_ARGS_eco_route   = $(FLOW_ECO_ROUTE_RETRIES) $(FLOW_ROUTE_THREADS)
$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/finish.sha
$(FLOW_STAMPS)/eco_route.sha: $(FLOW_STAMPS)/eco.sha

.PHONY: flow-eco flow-eco-repair
flow-eco-repair: $(FLOW_ECO_RESULTS)/6_0_eco_grt.odb
flow-eco: $(FLOW_ECO_RESULTS)/6_final.gds

$(FLOW_ECO_RESULTS)/6_0_eco_grt.odb: $(FLOW_STAMPS)/eco.sha | $(FLOW_RESULTS)/6_final.gds
	rm -rf $(FLOW_ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(FLOW_ECO_THREADS) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  TRIGLAV_ECO_INPUT=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	  TRIGLAV_ECO_PARASITICS=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	  TRIGLAV_ECO_BUFFER_PERCENT=$(FLOW_ECO_BUFFERS) TRIGLAV_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW) run

$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_STAMPS)/eco_route.sha | $(FLOW_ECO_RESULTS)/6_0_eco_grt.odb
	rm -f $(FLOW_ECO_RESULTS)/6_1_* $(FLOW_ECO_RESULTS)/6_final*
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(FLOW_ROUTE_THREADS) RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco_route TRIGLAV_ECO_ROUTE_RETRIES=$(FLOW_ECO_ROUTE_RETRIES) run
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Floorplan and scan targets on the placed design, and the generated files
flow-check: $(FLOW_RESULTS)/3_place.odb
	python3 pins/gen_north_order.py --check
	python3 scripts/gen_power_sources.py --self-test
	python3 scripts/gen_power_sources.py --check
	python3 scripts/check_mode_inputs.py --self-test
	python3 scripts/check_mode_inputs.py
	python3 scripts/check_floorplan.py --self-test --results $(FLOW_RESULTS) --config $(FLOW_CONFIG)
	python3 scripts/check_layout.py --self-test
	python3 scripts/gen_scan_description.py --self-test
	python3 scripts/timing_summary.py --self-test
	python3 scripts/correlate.py --self-test

# Placement picture: scan flops coloured by phase
flow-image: $(FLOW_WORK)/triglav_bfd_place.png

$(FLOW_WORK)/triglav_bfd_place.png: $(FLOW_RESULTS)/3_place.odb flow/layout_image.py
	openroad -python -no_splash -exit flow/layout_image.py $< $@

# Routed picture from the final GDS, drawn by KLayout
PYTHON_EXE ?= python3
flow-route-image: $(FLOW_WORK)/triglav_bfd_route.png

$(FLOW_WORK)/triglav_bfd_route.png: $(FINAL_RESULTS)/6_final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py $< $@

flow-clean:
	rm -rf $(FLOW_WORK)
