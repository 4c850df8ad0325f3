# Triglav-BFD implementation flow through placement

FLOW_CONFIG  ?= flow/config.mk
FLOW_WORK    ?= build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/triglav_bfd/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/triglav_bfd/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/triglav_bfd/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps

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
# an earlier stage's inputs changes, never on a date alone.
FLOW_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
FLOW_INPUTS_synth     = design.json $(FLOW_DESIGN_FILES) constraints/flow.sdc constraints/*.tcl flow/constraints.tcl \
                        $(FLOW_CONFIG) flow/flow.mk flow/synth_keep.tcl
FLOW_INPUTS_floorplan = $(FLOW_STAMPS)/synth.sha flow/keep_clock_muxes.tcl flow/floorplan.tcl flow/pins.tcl pins/north.order \
                        flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
FLOW_INPUTS_place     = $(FLOW_STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_report.tcl
FLOW_INPUTS_repair    = $(FLOW_STAMPS)/place.sha flow/repair_report.tcl

.PHONY: flow-synth flow-floorplan flow-place flow-repair flow-check flow-image flow-clean FORCE

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-repair: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOW_INPUTS_$*) | cut -d ' ' -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha
$(FLOW_STAMPS)/repair.sha: $(FLOW_STAMPS)/place.sha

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

# Floorplan and scan targets on the placed design, and the generated files
flow-check: $(FLOW_RESULTS)/3_place.odb
	python3 pins/gen_north_order.py --check
	python3 scripts/gen_power_sources.py --check
	python3 scripts/check_floorplan.py --self-test --results $(FLOW_RESULTS) --config $(FLOW_CONFIG)

# Placement picture: scan flops coloured by phase
flow-image: $(FLOW_WORK)/triglav_bfd_place.png

$(FLOW_WORK)/triglav_bfd_place.png: $(FLOW_RESULTS)/3_place.odb flow/layout_image.py
	openroad -python -no_splash -exit flow/layout_image.py $< $@

flow-clean:
	rm -rf $(FLOW_WORK)
