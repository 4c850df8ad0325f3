# Triglav-BFD build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

CONFIG  := signoff/triglav_bfd.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 8

export TMPDIR := /tmp

.PHONY: help cases model-check bench mutants ci-function early ci signoff

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-check  run the reference model's own checks"
	@echo "make bench        sign-off lock, design and bench on the RTL"
	@echo "make ci           the CI checks (function, flow to placement, early sign-off, floorplan check)"
	@echo "make signoff      every level from a clean checkout to GDS, then the full sign-off"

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

# Early sign-off on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration
ci: ci-function flow-place early flow-check

# Full sign-off: the flow does not reach GDS yet, so this stops with an error
signoff: flow-place
	@echo "signoff: the flow stops at placement; clock tree, routing and GDS are not built yet"
	@exit 1
