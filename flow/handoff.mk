# Triglav-BFD hand-off views for chip integration
#
# make handoff builds every view into $(HANDOFF_DIR) from the database that
# sign-off judges ($(FINAL_RESULTS), flow/flow.mk), then checks them
# (scripts/check_handoff.py). Like every target that reads the final GDS it
# first brings the flow up to date. To build from another complete run:
#   make handoff FINAL_RESULTS=build/route-19-results HANDOFF_DIR=build/handoff-dev
# doc/handoff.rst describes the views.

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
# Sessions side by side for the timing views, each about 2.1 GB and 5 minutes
HANDOFF_JOBS    ?= 6
# The modes of signoff/triglav_bfd.toml; the check compares the two lists
HANDOFF_MODES   ?= func bist shift capture scan_enable
# Sign-off's corners, each with the platform's library list:
# WC (SS), TC (TT) and BC (FF), and the SRAM's typical-only Liberty
HANDOFF_CORNERS ?= SS TT FF
# M8 and M9 carry only power
HANDOFF_SIGNAL_TOP ?= $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(FLOW_CONFIG))
HANDOFF_TOP      = triglav_bfd
HANDOFF_SDC      = $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$(mode).sdc)
HANDOFF_CASES    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

.PHONY: handoff handoff-check handoff-self-test handoff-timing-cases

handoff: $(FINAL_RESULTS)/6_final.gds
	@echo "handoff: views of $(FINAL_RESULTS) into $(HANDOFF_DIR)"
	@if [ -z "$(HANDOFF_SIGNAL_TOP)" ]; then echo "handoff: no MAX_ROUTING_LAYER in $(FLOW_CONFIG)"; exit 1; fi
	@# Only a former hand-off folder (or an empty one) is emptied
	@if [ -d $(HANDOFF_DIR) ] && [ -n "$$(ls -A $(HANDOFF_DIR))" ] && [ ! -f $(HANDOFF_DIR)/work/platform.txt ]; then \
	  echo "handoff: $(HANDOFF_DIR) holds files of something else; not emptying it"; exit 1; fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)/logs
	@# The platform's file lists and corner voltages, as ORFS sets them for this design
	$(ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-WC_VOLTAGE print-TC_VOLTAGE print-BC_VOLTAGE print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-RCX_RULES print-SET_RC_TCL > $(HANDOFF_WORK)/platform.txt
	sed -n -e 's/^ADDITIONAL_LIBS: */HANDOFF_SRAM_LIBS := /p' \
	  -e 's/^WC_NLDM_LIB_FILES: */HANDOFF_LIBS_SS := /p' -e 's/^TC_NLDM_LIB_FILES: */HANDOFF_LIBS_TT := /p' \
	  -e 's/^BC_NLDM_LIB_FILES: */HANDOFF_LIBS_FF := /p' -e 's/^WC_VOLTAGE: */HANDOFF_VOLTAGE_SS := /p' \
	  -e 's/^TC_VOLTAGE: */HANDOFF_VOLTAGE_TT := /p' -e 's/^BC_VOLTAGE: */HANDOFF_VOLTAGE_FF := /p' \
	  -e 's/^TECH_LEF: */HANDOFF_TECH_LEF := /p' -e 's/^SC_LEF: */HANDOFF_SC_LEF := /p' \
	  -e 's/^ADDITIONAL_LEFS: */HANDOFF_MORE_LEFS := /p' -e 's/^RCX_RULES: */HANDOFF_RCX_RULES := /p' \
	  -e 's/^SET_RC_TCL: */HANDOFF_SET_RC := /p' $(HANDOFF_WORK)/platform.txt > $(HANDOFF_WORK)/platform.mk
	@test $$(grep -c ':= *[^ ]' $(HANDOFF_WORK)/platform.mk) -eq 12 || { echo "handoff: platform settings incomplete:"; cat $(HANDOFF_WORK)/platform.mk; exit 1; }
	@echo "handoff: [1/7] GDS"
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
	@echo "handoff: [2/7] SPEF (extraction) and [3/7] netlists, LEF, pin file, side by side"
	$(MAKE) --no-print-directory -j2 HANDOFF_PLATFORM=$(HANDOFF_WORK)/platform.mk \
	  $(HANDOFF_WORK)/extracted.spef $(HANDOFF_WORK)/views.done
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/extracted.spef $(HANDOFF_DIR)/$(HANDOFF_TOP)_$$corner.spef; done
	@echo "handoff: [4/7] SDC of each mode"
	tclsh flow/handoff_sdc.tcl $(HANDOFF_DIR) $(HANDOFF_SDC)
	@echo "handoff: [5/7] timing models, $(words $(HANDOFF_CASES)) modes and corners, $(HANDOFF_JOBS) at a time"
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) HANDOFF_PLATFORM=$(HANDOFF_WORK)/platform.mk handoff-timing-cases
	@echo "handoff: [6/7] model against flat timing"
	{ head -n 1 $(HANDOFF_WORK)/timing/$(firstword $(HANDOFF_CASES))/compare.tsv; \
	  for case in $(HANDOFF_CASES); do tail -n +2 $(HANDOFF_WORK)/timing/$$case/compare.tsv; done; } > $(HANDOFF_DIR)/model_vs_flat.tsv
	@# Per corner and check: path ends, the most optimistic and the most pessimistic difference (model - flat slack)
	awk -F '\t' 'NR > 1 && $$11 != "-" { key = $$2 " " $$4 " " $$8; d = $$11 + 0; \
	    if (!(key in n) || d > hi[key]) { hi[key] = d; at_hi[key] = $$1 " " $$3 }; \
	    if (!(key in n) || d < lo[key]) { lo[key] = d; at_lo[key] = $$1 " " $$3 }; n[key]++ } \
	  END { for (key in n) printf "handoff: %-26s %4d path ends, model - flat %7.2f ps (%s) to %7.2f ps (%s)\n", \
	    key, n[key], lo[key], at_lo[key], hi[key], at_hi[key] }' \
	  $(HANDOFF_DIR)/model_vs_flat.tsv | sort | tee $(HANDOFF_DIR)/model_vs_flat.txt
	@echo "handoff: [7/7] view check"
	$(MAKE) --no-print-directory handoff-check

# Views from one session on the final database
$(HANDOFF_WORK)/views.done: flow/handoff_views.tcl
	HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNAL_TOP=$(HANDOFF_SIGNAL_TOP) \
	  openroad -no_splash -exit flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/views.log; exit 1; }
	grep '^handoff_views:' $(HANDOFF_WORK)/logs/views.log | grep -v 'physical-only master'
	touch $@

# One extraction, as sign-off's for each of its corners
$(HANDOFF_WORK)/extracted.spef: flow/handoff_spef.tcl
	HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SET_RC=$(HANDOFF_SET_RC) \
	  HANDOFF_SPEF=$@ openroad -no_splash -exit flow/handoff_spef.tcl > $(HANDOFF_WORK)/logs/spef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/spef.log; exit 1; }
	grep '^handoff_spef:' $(HANDOFF_WORK)/logs/spef.log

# Timing of one mode at one corner: flat port timing, then the model, then the
# model in a wrapper against the flat timing
ifdef HANDOFF_PLATFORM
include $(HANDOFF_PLATFORM)
endif

handoff-timing-cases: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/timing/$(case)/compare.tsv)

# A case is MODE_CORNER; a mode's name may hold an underscore (scan_enable)
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode   = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))
handoff_env    = HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_corner,$(1)).spef \
  HANDOFF_LIBS='$(HANDOFF_LIBS_$(call handoff_corner,$(1))) $(HANDOFF_SRAM_LIBS)' \
  HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(call handoff_mode,$(1)).sdc \
  HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_CORNER=$(call handoff_corner,$(1)) \
  HANDOFF_VOLTAGE=$(HANDOFF_VOLTAGE_$(call handoff_corner,$(1))) \
  HANDOFF_WORK=$(HANDOFF_WORK)/timing/$(1) \
  HANDOFF_MODEL=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).lib \
  HANDOFF_DB_NAME='$(FINAL_RESULTS)' \
  HANDOFF_DRIVER_LIB=$(firstword $(foreach lib,$(HANDOFF_LIBS_$(call handoff_corner,$(1))),$(if $(findstring _INVBUF_LVT_,$(notdir $(lib))),$(lib)))) \
  HANDOFF_PINS=$(HANDOFF_DIR)/$(HANDOFF_TOP)_pins.csv

$(HANDOFF_WORK)/timing/%/compare.tsv: flow/handoff_timing.tcl flow/handoff_compare.tcl
	mkdir -p $(@D)
	@echo "handoff: $* flat"
	$(call handoff_env,$*) HANDOFF_ROLE=flat openroad -no_splash -exit flow/handoff_timing.tcl > $(@D)/flat.log 2>&1 \
	  || { tail -n 20 $(@D)/flat.log; exit 1; }
	@grep '^handoff_timing' $(@D)/flat.log
	$(call handoff_env,$*) HANDOFF_ROLE=model openroad -no_splash -exit flow/handoff_timing.tcl > $(@D)/model.log 2>&1 \
	  || { tail -n 20 $(@D)/model.log; exit 1; }
	@grep '^handoff_timing' $(@D)/model.log
	$(call handoff_env,$*) sta -no_splash -exit flow/handoff_compare.tcl > $(@D)/compare.log 2>&1 \
	  || { tail -n 20 $(@D)/compare.log; exit 1; }
	@grep '^handoff_compare' $(@D)/compare.log

# The views read back by the tools that consume them
HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --platform $(HANDOFF_WORK)/platform.mk \
  --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)'

handoff-check:
	$(HANDOFF_CHECK)

handoff-self-test:
	$(HANDOFF_CHECK) --self-test
