# Triglav-BFD build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

CONFIG  := signoff/triglav_bfd.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 8

export TMPDIR := /tmp

.PHONY: help cases model-check bench mutants ci-function early ci signoff own-checks scan-description

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-check  run the reference model's own checks"
	@echo "make bench        sign-off lock, design and bench on the RTL"
	@echo "make ci           the CI checks (function, flow to placement, early sign-off, floorplan check)"
	@echo "make signoff      every level from a clean checkout to GDS, then the full sign-off"
	@echo "make handoff      the integration views of the final layout, checked, in build/handoff"

# Reference model and test cases
cases:
	python3 model/generate_cases.py

model-check:
	python3 -m model.selftest

# Function checks on the RTL
bench:
	$(SIGNOFF) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

ci-function: model-check
	python3 model/generate_cases.py --check
	$(SIGNOFF) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Implementation flow through placement
include flow/flow.mk
include flow/handoff.mk
include tb/formal/formal.mk

# Early sign-off on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration
ci: ci-function flow-place early flow-check

# Full sign-off of both power variants, one after the other, on the final layout, then the own checks.
# Side by side, six jobs each, the two runs' peaks exceeded the machine's 48 GB on route-22.
# make signoff SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv.
# make signoff FINAL_VARIANT=eco judges the timing ECO's layout (flow/flow.mk).
SIGNOFF_VARIANTS = func shift
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?= 8

signoff: $(FINAL_RESULTS)/6_final.gds
	status=0; \
	for power in $(SIGNOFF_VARIANTS); do \
	  $(SIGNOFF) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) -D power=$$power -D flow_variant=$(FINAL_VARIANT) --out build/signoff/triglav_bfd-$$power > build/signoff-$$power.log 2>&1 || status=1; \
	done; \
	for power in $(SIGNOFF_VARIANTS); do tail -n 40 build/signoff-$$power.log; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Own checks on the final layout
# A check whose key is a row of signoff/pending is reported OPEN and does not fail the target.
OWN_CHECKS = layout_check scan_description scan_shift_simulation four_state_reset_simulation

own-checks: $(FINAL_RESULTS)/6_final.gds
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own check: $$check"; \
	  if $(MAKE) --no-print-directory own-$$check; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending; then echo "OPEN  $$check (listed in signoff/pending)"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; \
	exit $$status

own-layout_check:
	python3 scripts/check_layout.py --self-test
	python3 scripts/check_layout.py --odb $(FINAL_RESULTS)/6_final.odb

# The description carries the shift power and BIST figures of the committed
# runs/signoff.csv, which a recorded sign-off rewrites before the own checks run,
# so the check reads the committed copy, under the name that the description gives it.
own-scan_description:
	python3 scripts/gen_scan_description.py --self-test
	mkdir -p build/scan
	git show HEAD:runs/signoff.csv > build/scan/committed_signoff.csv
	python3 scripts/gen_scan_description.py --odb $(FINAL_RESULTS)/6_final.odb --check --figures build/scan/committed_signoff.csv --figures-label runs/signoff.csv

# Chain and stagger description for the test controller, from the final database
scan-description: $(FINAL_RESULTS)/6_final.gds
	python3 scripts/gen_scan_description.py --odb $(FINAL_RESULTS)/6_final.odb

# Gate-level simulations of the final netlist
own-scan_shift_simulation:
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_RESULTS)/6_final.v --description doc/scan/scan_chains.json --jobs 4
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_RESULTS)/6_final.v --description doc/scan/scan_chains.json --jobs 4 --self-test

own-four_state_reset_simulation:
	python3 scripts/reset_x_sim.py --netlist $(FINAL_RESULTS)/6_final.v
	python3 scripts/reset_x_sim.py --netlist $(FINAL_RESULTS)/6_final.v --self-test
	python3 scripts/reset_x_sim.py --netlist $(FINAL_RESULTS)/6_final.v --enable-irq
