BUILD_DIR   ?= build
DESIGN_JSON ?= design.json
FE_ENGINES  ?= 1
NUM_CORES   ?= 4
SIGNOFF     ?= signoff

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR = /tmp

TOP         := julgoldite_ddc
FLOW_SDC    := constraints/func.sdc
RTL_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOOLS        = $(shell yosys -V; openroad -version)

# ORFS for synthesis only; the platform's own list plus DFFHQx4, which has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_WORK      = $(abspath $(BUILD_DIR)/orfs)
ORFS_RESULTS   = $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_VERILOG_FILES="$(abspath $(RTL_FILES))" \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	FE_ENGINES=$(FE_ENGINES) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
STAGE_ENV = FLOW_BUILD=$(abspath $(BUILD_DIR)) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_DIR=$(abspath flow)

NETLIST      = $(BUILD_DIR)/synth/$(TOP).v
FLOORPLAN_DB = $(BUILD_DIR)/floorplan/$(TOP).odb
PDN_DB       = $(BUILD_DIR)/pdn/$(TOP).odb
PLACE_DB     = $(BUILD_DIR)/place/$(TOP).odb
EARLY_DIR    = $(BUILD_DIR)/signoff/early

.PHONY: synth floorplan pdn place early check-floorplan check-floorplan-fault ci-flow ci function clean-flow FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

# Each stage runs when the content of its inputs changes, never for a newer date alone. The
# inputs file holds one hash and is rewritten only when that hash differs, so make's date
# comparison against it is a content comparison.
define record_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

$(BUILD_DIR)/synth/inputs: FORCE
	$(call record_inputs,$@,$(RTL_FILES) flow/config.mk,$(TOOLS) $(FE_ENGINES) $(DONT_USE_CELLS))

$(NETLIST): $(BUILD_DIR)/synth/inputs
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.new
	cp $(ORFS_WORK)/reports/asap7/$(TOP)/base/synth_stat.txt $(BUILD_DIR)/synth/stat.txt
	mv $@.new $@
	@grep -m1 "cells" $(BUILD_DIR)/synth/stat.txt

$(BUILD_DIR)/floorplan/inputs: $(NETLIST) FORCE
	$(call record_inputs,$@,$(NETLIST) flow/kit.tcl flow/floorplan.tcl flow/settings.tcl,$(TOOLS))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan/log.txt
	@test -s $@

$(BUILD_DIR)/pdn/inputs: $(FLOORPLAN_DB) FORCE
	$(call record_inputs,$@,$(FLOORPLAN_DB) flow/kit.tcl flow/pdn.tcl flow/settings.tcl,$(TOOLS))

$(PDN_DB): $(BUILD_DIR)/pdn/inputs
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn/log.txt
	@test -s $@

$(BUILD_DIR)/place/inputs: $(PDN_DB) FORCE
	$(call record_inputs,$@,$(PDN_DB) flow/kit.tcl flow/place.tcl flow/settings.tcl $(FLOW_SDC),$(TOOLS))

$(PLACE_DB): $(BUILD_DIR)/place/inputs
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place/log.txt
	@test -s $@

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(NUM_CORES) --early $(PLACE_DB) --out $(EARLY_DIR)

check-floorplan: $(PLACE_DB)
	$(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on deliberately wrong settings and on a damaged placement
FAULT_DB = $(BUILD_DIR)/faults/misplaced.odb

$(FAULT_DB): $(PLACE_DB) tests/faults/misplace_macro.tcl
	$(STAGE_ENV) $(OPENROAD) tests/faults/misplace_macro.tcl > $(BUILD_DIR)/faults.log

check-floorplan-fault: $(FAULT_DB)
	@for fault in FLOW_SETTINGS=$(abspath tests/faults/bad_settings.tcl) FLOW_DB=$(abspath $(FAULT_DB)); do \
		if env $(STAGE_ENV) $$fault $(OPENROAD) scripts/check_floorplan.tcl; then \
			echo "check-floorplan passed with $$fault"; exit 1; \
		fi; \
		echo "check-floorplan failed with $$fault, as it must"; \
	done

ci-flow: place
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-fault

# lock, design, bench and mutants on the RTL
FUNCTION_DIR = $(BUILD_DIR)/signoff/function

function:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(NUM_CORES) --only lock,design,bench,mutants --out $(FUNCTION_DIR)

ci: function ci-flow

clean-flow:
	rm -rf $(BUILD_DIR)/orfs $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(EARLY_DIR)
