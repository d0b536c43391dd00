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

# $(call must_fail,COMMAND,CASE): a check run on a bad input must end with status 1, its failure
define must_fail
	@$(1); status=$$?; \
	if [ $$status -ne 1 ]; then echo "$(2): ended with status $$status, not with the failure it must give"; exit 1; fi; \
	echo "$(2): failed, as it must"
endef

$(BUILD_DIR)/synth/inputs: FORCE
	$(call record_inputs,$@,$(RTL_FILES) flow/config.mk,$(TOOLS) $(FE_ENGINES) $(DONT_USE_CELLS))

# the netlist alone: ORFS's synth target also asks for 1_2_yosys.sdc, which the same recipe writes,
# and under make -j that recipe then runs twice
$(NETLIST): $(BUILD_DIR)/synth/inputs
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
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
	$(call record_inputs,$@,$(PDN_DB) flow/kit.tcl flow/place.tcl flow/spares.tcl flow/spare_reach.tcl flow/settings.tcl flow/timing.tcl $(FLOW_SDC),$(TOOLS))

$(PLACE_DB): $(BUILD_DIR)/place/inputs
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place/log.txt
	@test -s $@

EARLY_JOBS ?= $(NUM_CORES)

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(EARLY_JOBS) --early $(PLACE_DB) --out $(EARLY_DIR)

check-floorplan: $(PLACE_DB)
	$(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on deliberately wrong settings and on a damaged placement
FAULT_DB = $(BUILD_DIR)/faults/misplaced.odb

$(FAULT_DB): $(PLACE_DB) tests/faults/misplace_macro.tcl
	$(STAGE_ENV) $(OPENROAD) tests/faults/misplace_macro.tcl > $(BUILD_DIR)/faults.log

TALL_DIE_DB = $(BUILD_DIR)/faults/tall_die.odb

$(TALL_DIE_DB): $(PLACE_DB) tests/faults/tall_die.tcl
	$(STAGE_ENV) $(OPENROAD) tests/faults/tall_die.tcl > $(BUILD_DIR)/faults_tall_die.log

check-floorplan-fault: $(FAULT_DB) $(TALL_DIE_DB)
	$(call must_fail,env $(STAGE_ENV) FLOW_SETTINGS=$(abspath tests/faults/bad_settings.tcl) $(OPENROAD) scripts/check_floorplan.tcl,check-floorplan with bad settings)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(FAULT_DB)) $(OPENROAD) scripts/check_floorplan.tcl,check-floorplan on a misplaced macro and pin)
	@if { env $(STAGE_ENV) FLOW_DB=$(abspath $(TALL_DIE_DB)) $(OPENROAD) scripts/check_floorplan.tcl || true; } | grep "FAIL outline: die"; then \
		echo "check-floorplan failed on a die of the wrong aspect, as it must"; \
	else \
		echo "check-floorplan did not find a die of the wrong aspect"; exit 1; \
	fi

ci-flow: place
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-fault constraints-lint constraints-lint-fault

# the constraints of both modes: no constraint that matches nothing, no unconstrained endpoint, a clock
# edge at every register and memory clock pin, and every clock on some register; on the placement, and on
# the final layout with the built tree. It must fail on release 1.4's shift constraints, which held
# scan_en at the port, so that the clock gates passed no edge in shift, and on the functional constraints
# with test_mode held at 1, where the clock muxes leave ctrl_clk and the lane clocks on no register.
LINT = $(STAGE_ENV) openroad -exit -no_init -no_splash -threads $(EARLY_JOBS) scripts/constraints_lint.tcl
LINT_FAULT_SDC = tests/faults/scan_shift_port_held.sdc
LINT_MUX_FAULT_SDC = $(BUILD_DIR)/faults/func_test_mode_held_high.sdc

.PHONY: constraints-lint constraints-lint-fault constraints-lint-final

constraints-lint: $(PLACE_DB)
	FLOW_DB=$(abspath $(PLACE_DB)) LINT_SDC=$(abspath constraints/func.sdc) $(LINT)
	FLOW_DB=$(abspath $(PLACE_DB)) LINT_SDC=$(abspath constraints/scan_shift.sdc) $(LINT)

constraints-lint-fault: $(PLACE_DB)
	$(call must_fail,env FLOW_DB=$(abspath $(PLACE_DB)) LINT_SDC=$(abspath $(LINT_FAULT_SDC)) $(LINT),constraints-lint on release 1.4's shift constraints)
	@mkdir -p $(dir $(LINT_MUX_FAULT_SDC))
	sed 's/^set_case_analysis 0 \[get_ports test_mode\]$$/set_case_analysis 1 [get_ports test_mode]/' constraints/func.sdc > $(LINT_MUX_FAULT_SDC)
	@! cmp -s constraints/func.sdc $(LINT_MUX_FAULT_SDC) || { echo "constraints-lint-fault: test_mode's case analysis not found in constraints/func.sdc"; exit 1; }
	$(call must_fail,env FLOW_DB=$(abspath $(PLACE_DB)) LINT_SDC=$(abspath $(LINT_MUX_FAULT_SDC)) $(LINT),constraints-lint on the functional constraints with test_mode held at 1)

# lock, design, bench, coverage and mutants on the RTL
FUNCTION_DIR = $(BUILD_DIR)/signoff/function
FUNCTION_JOBS ?= $(NUM_CORES)

function:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR)

# the eight link restarts of the bench's restart run as a table; it must reject a damaged log
RESTART_LOG = $(FUNCTION_DIR)/bench/run.test=restart.log

.PHONY: restart-table restart-table-fault

restart-table:
	python3 scripts/restart_table.py '$(RESTART_LOG)' -o $(BUILD_DIR)/restart_table.rst

restart-table-fault:
	$(call must_fail,python3 scripts/restart_table.py tests/restart/bad_output.txt > /dev/null,restart-table on a damaged log)

# the flow to placement beside the function checks; the four-state, early sign-off and floorplan checks
# then take the function checks' threads, so that the flow never waits for one
ci: place function
	$(MAKE) --no-print-directory four-state four-state-fault link-bench link-bench-fault stop-bench ci-flow

clean-flow:
	rm -rf $(BUILD_DIR)/orfs $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(EARLY_DIR)

# scan chains, clock trees, routing and the final layout
SCAN_DB      = $(BUILD_DIR)/scan/$(TOP).odb
CTS_DB       = $(BUILD_DIR)/cts/$(TOP).odb
GROUTE_DB    = $(BUILD_DIR)/groute/$(TOP).odb
DROUTE_END_ITER ?=
ROUTE_DB     = $(BUILD_DIR)/route/$(TOP).odb
ECO_DB       = $(BUILD_DIR)/eco/$(TOP).odb
FINAL_DB     = $(BUILD_DIR)/final/$(TOP).odb
FINAL_GDS    = $(BUILD_DIR)/final/$(TOP).gds
CLOCK_DB    ?= $(FINAL_DB)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STAGE_TCL    = flow/kit.tcl flow/settings.tcl flow/timing.tcl

.PHONY: scan cts groute route eco finish clock-report row-density clean-layout

scan: $(SCAN_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)

$(BUILD_DIR)/scan/inputs: $(PLACE_DB) FORCE
	$(call record_inputs,$@,$(PLACE_DB) $(STAGE_TCL) flow/scan_order.tcl flow/scan.tcl,$(TOOLS))

$(SCAN_DB): $(BUILD_DIR)/scan/inputs
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/scan/log.txt
	@test -s $@

$(BUILD_DIR)/cts/inputs: $(SCAN_DB) FORCE
	$(call record_inputs,$@,$(SCAN_DB) $(STAGE_TCL) flow/clocks.tcl flow/groups.tcl flow/scan_order.tcl flow/cts.tcl flow/shift_hold.tcl \
		$(FLOW_SDC) constraints/scan_shift.sdc constraints/scan_enable_case.tcl,$(TOOLS))

$(CTS_DB): $(BUILD_DIR)/cts/inputs
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts/log.txt
	$(STAGE_ENV) $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD_DIR)/cts/shift_log.txt
	@test -s $@

$(BUILD_DIR)/groute/inputs: $(CTS_DB) FORCE
	$(call record_inputs,$@,$(CTS_DB) $(STAGE_TCL) flow/groute.tcl $(FLOW_SDC),$(TOOLS))

$(GROUTE_DB): $(BUILD_DIR)/groute/inputs
	$(STAGE_ENV) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD_DIR)/groute/log.txt
	@test -s $@

# DROUTE_END_ITER stops detailed routing after that iteration; empty routes until no violation is left
$(BUILD_DIR)/route/inputs: $(GROUTE_DB) FORCE
	$(call record_inputs,$@,$(GROUTE_DB) flow/kit.tcl flow/settings.tcl flow/route.tcl,$(TOOLS) $(DROUTE_END_ITER))

$(ROUTE_DB): $(BUILD_DIR)/route/inputs
	$(STAGE_ENV) DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route/log.txt
	$(STAGE_ENV) FLOW_DB=$(abspath $(BUILD_DIR)/route/$(TOP).unchecked.odb) $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(BUILD_DIR)/route/check_floorplan.txt
	mv $(BUILD_DIR)/route/$(TOP).unchecked.odb $@

# the last timing misses of the routed layout, repaired by a round in each mode and routed again. A last
# func setup round follows only where the shift round changed the layout: that round can't see func setup,
# and in run 036 its hold cell cost 117 ps of it.
$(BUILD_DIR)/eco/inputs: $(ROUTE_DB) FORCE
	$(call record_inputs,$@,$(ROUTE_DB) $(STAGE_TCL) flow/groups.tcl flow/eco.tcl flow/extract_spef.tcl $(FLOW_SDC) constraints/scan_shift.sdc constraints/scan_enable_case.tcl,$(TOOLS) $(DROUTE_END_ITER))

$(ECO_DB): $(BUILD_DIR)/eco/inputs
	$(STAGE_ENV) DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_MODE=func ECO_INPUT=$(abspath $(ROUTE_DB)) ECO_OUTPUT=$(abspath $(BUILD_DIR)/eco/func.odb) \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/func_log.txt
	$(STAGE_ENV) DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_MODE=scan_shift ECO_INPUT=$(abspath $(BUILD_DIR)/eco/func.odb) \
		ECO_OUTPUT=$(abspath $(BUILD_DIR)/eco/shift.odb) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/shift_log.txt
	if cmp -s $(BUILD_DIR)/eco/func.odb $(BUILD_DIR)/eco/shift.odb; then \
		echo "eco: the shift round changed nothing, so the setup round is not run" | tee $(BUILD_DIR)/eco/setup_log.txt; \
		cp $(BUILD_DIR)/eco/shift.odb $(BUILD_DIR)/eco/$(TOP).unchecked.odb; \
	else \
		$(STAGE_ENV) DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_MODE=setup ECO_INPUT=$(abspath $(BUILD_DIR)/eco/shift.odb) \
			ECO_OUTPUT=$(abspath $(BUILD_DIR)/eco/$(TOP).unchecked.odb) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/setup_log.txt; \
	fi
	$(STAGE_ENV) FLOW_DB=$(abspath $(BUILD_DIR)/eco/$(TOP).unchecked.odb) $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(BUILD_DIR)/eco/check_floorplan.txt
	mv $(BUILD_DIR)/eco/$(TOP).unchecked.odb $@

$(BUILD_DIR)/final/inputs: $(ECO_DB) FORCE
	$(call record_inputs,$@,$(ECO_DB) $(STAGE_TCL) flow/finish.tcl $(FLOW_SDC),$(TOOLS))

$(FINAL_DB): $(BUILD_DIR)/final/inputs
	$(STAGE_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/log.txt
	@test -s $@

# the LEF paths of the layer map count from the DEF's folder; the kit's fake memories have no GDS
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
KLAYOUT_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_NAMES  = fakeregfile_32x46 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256

$(FINAL_GDS): $(FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD_DIR)/final/klayout.lyt --reference-dir $(BUILD_DIR)/final --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/final/$(TOP).def \
		-rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/final/klayout.lyt \
		-rd out_file=$(BUILD_DIR)/final/streaming.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/final/gds_log.txt
	mv $(BUILD_DIR)/final/streaming.gds $@

# local row use in 20 x 15 um windows, a report for judging a layout at placement or global route
DENSITY_DB ?= $(GROUTE_DB)
row-density: $(DENSITY_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(DENSITY_DB)) $(OPENROAD) scripts/row_density.tcl

clock-report: $(CLOCK_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(CLOCK_DB)) $(OPENROAD) scripts/clock_report.tcl
	$(STAGE_ENV) FLOW_SDC=$(abspath constraints/scan_shift.sdc) FLOW_DB=$(abspath $(CLOCK_DB)) \
		CLOCK_REPORT=$(abspath $(basename $(CLOCK_DB)).shift.clocks.txt) $(OPENROAD) scripts/clock_report.tcl

clean-layout:
	rm -rf $(BUILD_DIR)/scan $(BUILD_DIR)/cts $(BUILD_DIR)/groute $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/final

# the floorplan check on the routed database, where it also finds signal wires on the reserved M7
# tracks; it must fail on a routed database with one wire added on such a track
ROUTED_FAULT_DB = $(BUILD_DIR)/faults/reserved_wire.odb

.PHONY: check-routed check-routed-fault

check-routed: $(ROUTE_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(ROUTE_DB)) $(OPENROAD) scripts/check_floorplan.tcl

$(ROUTED_FAULT_DB): $(ROUTE_DB) tests/faults/reserved_wire.tcl
	@mkdir -p $(dir $@)
	$(STAGE_ENV) FLOW_DB=$(abspath $(ROUTE_DB)) FAULT_DB=$(abspath $@) $(OPENROAD) tests/faults/reserved_wire.tcl \
		> $(BUILD_DIR)/faults/reserved_wire.log

check-routed-fault: $(ROUTED_FAULT_DB)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(ROUTED_FAULT_DB)) $(OPENROAD) scripts/check_floorplan.tcl,check-routed with a wire on a reserved track)

# scan shift through every chain of the latest layout at 100 MHz; it must fail on swapped scan inputs
SCAN_SHIFT_INPUT ?= $(firstword $(wildcard $(BUILD_DIR)/final/$(TOP).v $(ROUTE_DB) $(CTS_DB) $(SCAN_DB)))
SCAN_SHIFT_DIR   = $(BUILD_DIR)/scan_shift

.PHONY: scan-shift scan-shift-fault

scan-shift:
	scripts/scan_shift.sh $(SCAN_SHIFT_INPUT) $(SCAN_SHIFT_DIR)/design

scan-shift-fault:
	$(call must_fail,scripts/scan_shift.sh $(SCAN_SHIFT_INPUT) $(SCAN_SHIFT_DIR)/fault swap,scan-shift on swapped scan inputs)
	$(call must_fail,scripts/scan_shift.sh $(SCAN_SHIFT_INPUT) $(SCAN_SHIFT_DIR)/fault_enable first_stage_enable,scan-shift with a first synchronizer stage's SE from test_mode)

# setup at SS and hold at FF of each port group on the final layout in func: as the stages read it (both
# corners, the final SPEF), in one-corner sessions on sign-off's parasitics, and from sign-off's own slack
# lines; a report for the run records, after make signoff
PORT_GROUPS_REPORT ?= $(BUILD_DIR)/final/port_groups.txt
PORT_GROUPS = $(STAGE_ENV) FLOW_DB=$(abspath $(FINAL_DB))

.PHONY: port-groups

port-groups: $(FINAL_DB)
	$(PORT_GROUPS) FLOW_SPEF=$(abspath $(BUILD_DIR)/final/$(TOP).spef) PORT_CORNERS='slow fast' $(OPENROAD) scripts/port_groups.tcl 2>&1 | grep -v '^\[' > $(PORT_GROUPS_REPORT)
	$(PORT_GROUPS) FLOW_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/SS.spef) PORT_CORNERS=slow $(OPENROAD) scripts/port_groups.tcl 2>&1 | grep -v '^\[' >> $(PORT_GROUPS_REPORT)
	$(PORT_GROUPS) FLOW_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/FF.spef) PORT_CORNERS=fast $(OPENROAD) scripts/port_groups.tcl 2>&1 | grep -v '^\[' >> $(PORT_GROUPS_REPORT)
	python3 scripts/signoff_port_groups.py $(SIGNOFF_DIR)/timing/func >> $(PORT_GROUPS_REPORT)
	@cat $(PORT_GROUPS_REPORT)

# hold cells by endpoint group on any stage's database, a report for the run records
HOLD_CELLS_DB ?= $(FINAL_DB)

.PHONY: hold-cells

hold-cells: $(HOLD_CELLS_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(HOLD_CELLS_DB)) $(OPENROAD) scripts/hold_cells.tcl

constraints-lint-final: $(FINAL_DB)
	FLOW_DB=$(abspath $(FINAL_DB)) LINT_SDC=$(abspath constraints/func.sdc) LINT_TREE_BUILT=1 $(LINT)
	FLOW_DB=$(abspath $(FINAL_DB)) LINT_SDC=$(abspath constraints/scan_shift.sdc) LINT_TREE_BUILT=1 $(LINT)

# Gray-bus figures per bus on the routed, extracted layout; the check must fail with a first stage moved
# far from its bus (on the global routes) and with a spread limit of 1 ps
GRAY_FAULT_DB = $(BUILD_DIR)/faults/gray_bus_moved.odb

.PHONY: gray-bus gray-bus-fault

gray-bus: $(FINAL_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(FINAL_DB)) FLOW_SPEF=$(abspath $(BUILD_DIR)/final/$(TOP).spef) $(OPENROAD) scripts/gray_bus.tcl

$(GRAY_FAULT_DB): $(GROUTE_DB) tests/faults/gray_bus_moved_stage.tcl
	@mkdir -p $(dir $@)
	$(STAGE_ENV) FLOW_DB=$(abspath $(GROUTE_DB)) $(OPENROAD) tests/faults/gray_bus_moved_stage.tcl \
		> $(BUILD_DIR)/faults/gray_bus_moved.log

gray-bus-fault: $(GRAY_FAULT_DB) $(FINAL_DB)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(GRAY_FAULT_DB)) $(OPENROAD) scripts/gray_bus.tcl,gray-bus with a first stage moved)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(FINAL_DB)) FLOW_SPEF=$(abspath $(BUILD_DIR)/final/$(TOP).spef) GRAY_SPREAD_LIMIT_PS=1 $(OPENROAD) scripts/gray_bus.tcl,gray-bus with a spread limit of 1 ps)

# everything from a clean checkout: the layout to GDS, the sign-off command in full, then the own
# checks; -k lets every check run and report although an earlier one failed
SIGNOFF_DIR = $(BUILD_DIR)/signoff/$(TOP)
OWN_CHECKS  = four-state four-state-fault check-routed check-routed-fault slvt-share slvt-share-fault \
              scan-shift scan-shift-fault gray-bus gray-bus-fault clock-report clock-report-fault \
              check-floorplan check-floorplan-fault constraints-lint constraints-lint-fault constraints-lint-final \
              views check-lef-fault liberty-compare liberty-compare-fault \
              spare-cells spare-cells-fault hold-paths power-report power-report-fault layout-facts \
              stream-model stream-model-fault frontend-bench link-bench link-bench-fault stop-bench

.PHONY: signoff signoff-run signoff-release own-checks

signoff: $(FINAL_GDS)
	$(MAKE) --no-print-directory -k signoff-run own-checks

signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(NUM_CORES) --record --out $(SIGNOFF_DIR)

# the release bars, after make signoff
signoff-release: $(FINAL_GDS)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(NUM_CORES) --release --out $(BUILD_DIR)/signoff/release

own-checks: $(OWN_CHECKS)

# the link's unit bench; it must fail on copies of the RTL with release 1.5's guard of 512 cycles and
# with release 1.5's lane receiver, which takes /R/ and counts words other than /K/ whatever SYNC~ is
LINK_BENCH_DIR  = $(BUILD_DIR)/tests/link
LINK_GUARD_DIR  = $(BUILD_DIR)/faults/link_guard_512
LINK_LANE_DIR   = $(BUILD_DIR)/faults/link_lane_without_sync
LINK_GUARD_EDIT = s/GUARD_LAST      = 11'd1535;/GUARD_LAST      = 11'd511;/
LINK_LANE_EDIT  = s/if (ilas_start \&\& sync_n_lane) begin/if (ilas_start) begin/; \
                  s/((state == SYNCHRONIZED) \&\& sync_n_lane) ? !all_k/(state == SYNCHRONIZED) ? !all_k/

.PHONY: link-bench link-bench-fault

link-bench:
	@mkdir -p $(LINK_BENCH_DIR)
	$(MAKE) --no-print-directory -C tests/link BUILD=$(abspath $(LINK_BENCH_DIR)) > $(LINK_BENCH_DIR)/make.log 2>&1 || \
		{ tail -n 40 $(LINK_BENCH_DIR)/make.log; exit 1; }
	@grep "^FIGURE\|^BENCH" $(LINK_BENCH_DIR)/link.log

# $(1) folder, $(2) file, $(3) sed edit, $(4) edits expected, $(5) name
define link_fault
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	sed -i "$(3)" $(1)/rtl/$(2)
	@test "$$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" = $(4) || { echo "$(5): the edit did not apply"; exit 1; }
	$(MAKE) --no-print-directory -C tests/link RTL=$(abspath $(1))/rtl BUILD=$(abspath $(1)) $(abspath $(1))/obj/Vlink_tb
	$(call must_fail,$(1)/obj/Vlink_tb > $(1)/link.log 2>&1; grep -q "^BENCH PASS" $(1)/link.log,$(5))
endef

link-bench-fault:
	$(call link_fault,$(LINK_GUARD_DIR),link_release.sv,$(LINK_GUARD_EDIT),1,link bench with a guard of 512 cycles)
	$(call link_fault,$(LINK_LANE_DIR),lane_rx.sv,$(LINK_LANE_EDIT),2,link bench with a lane that ignores SYNC~ in SYNCHRONIZED)

# the stop bench: stops inside a window's burst, with the engine's steps in flight; sign-off also runs
# it as an extra bench in its coverage and mutant checks, and plants engine_steps_kept_at_stop under it
STOP_BENCH_DIR = $(BUILD_DIR)/tests/stop

.PHONY: stop-bench

stop-bench:
	@mkdir -p $(STOP_BENCH_DIR)
	$(MAKE) --no-print-directory -C tests/stop BUILD=$(abspath $(STOP_BENCH_DIR)) > $(STOP_BENCH_DIR)/make.log 2>&1 || \
		{ grep "^ERROR" $(STOP_BENCH_DIR)/make.log | head -n 12; tail -n 20 $(STOP_BENCH_DIR)/make.log; exit 1; }
	@grep "^stop\|^BENCH" $(STOP_BENCH_DIR)/stop.log

# the reference model's output FIFO rule against its worked cases; it must fail with the high-water
# mark taken after the edge
STREAM_FAULT_DIR = $(BUILD_DIR)/faults/stream_model

.PHONY: stream-model stream-model-fault frontend-bench

stream-model:
	python3 -B tests/stream/test_stream.py

stream-model-fault:
	rm -rf $(STREAM_FAULT_DIR)
	mkdir -p $(STREAM_FAULT_DIR)
	cp -r model tests $(STREAM_FAULT_DIR)/
	sed -i 's/^        self.fill += int(accept) - int(take)$$/&\n        self.high_water = max(self.high_water, self.fill)/' $(STREAM_FAULT_DIR)/model/stream.py
	grep -q 'max(self.high_water, self.fill)' $(STREAM_FAULT_DIR)/model/stream.py
	$(call must_fail,python3 -B $(STREAM_FAULT_DIR)/tests/stream/test_stream.py,stream model with the mark taken after the edge)

# the frontend unit bench for one, two and three engines
frontend-bench:
	$(MAKE) --no-print-directory -C tests/frontend BUILD=$(abspath $(BUILD_DIR))/tests/frontend

# four-state reset check in Icarus; it must fail on a control register without its reset
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_FAULT = tests/faults/four_state_unreset.patch

.PHONY: four-state four-state-fault

four-state:
	scripts/four_state.sh $(FOUR_STATE_DIR)/design

four-state-fault:
	$(call must_fail,scripts/four_state.sh $(FOUR_STATE_DIR)/fault $(FOUR_STATE_FAULT),four-state on $(FOUR_STATE_FAULT))

# the worst hold paths of the final layout at FF in each mode, a report for the run records
.PHONY: hold-paths

hold-paths: $(FINAL_DB)
	for mode in func scan_shift; do \
		env $(STAGE_ENV) FLOW_SDC=$(abspath constraints)/$$mode.sdc FLOW_DB=$(abspath $(FINAL_DB)) FLOW_SPEF=$(abspath $(BUILD_DIR)/final/$(TOP).spef) \
			$(OPENROAD) scripts/hold_paths.tcl > $(BUILD_DIR)/final/hold_paths_$$mode.log || exit 1; \
		grep -v '^\[' $(BUILD_DIR)/final/hold_paths_$$mode.log > $(BUILD_DIR)/final/hold_paths_$$mode.txt; \
	done

# worst setup at SS and hold at FF in func of the paths into and out of the high-water mark, its read
# select and the read data bits that they reach; a report for the run records
PATH_REGISTERS ?= u_frontend.u_stream_out.high_water* u_frontend.read_high_water*
PATH_ENDPOINTS ?= $(foreach bit,17 18 19 20 21 22 23,u_regs.u_reg_bridge.response_rdata?$(bit)?*)
PATH_DB        ?= $(FINAL_DB)
PATH_SPEF      ?= $(BUILD_DIR)/final/$(TOP).spef
PATH_REPORT    ?= $(BUILD_DIR)/final/register_paths.txt

.PHONY: register-paths

register-paths: $(PATH_DB)
	rm -f $(PATH_REPORT)
	for corner in SS FF; do \
		env $(STAGE_ENV) FLOW_DB=$(abspath $(PATH_DB)) FLOW_SPEF=$(abspath $(PATH_SPEF)) PATH_CORNER=$$corner \
			PATH_REGISTERS='$(PATH_REGISTERS)' PATH_ENDPOINTS='$(PATH_ENDPOINTS)' $(OPENROAD) scripts/register_paths.tcl > $(PATH_REPORT).$$corner.log || exit 1; \
		grep -v '^\[' $(PATH_REPORT).$$corner.log >> $(PATH_REPORT); \
	done
	@cat $(PATH_REPORT)

# the same for the memory clock gates: paths into each gate's enable, and into and out of the gated memories
GATE_PATH_REPORT ?= $(BUILD_DIR)/final/gate_paths.txt

.PHONY: gate-paths

gate-paths: $(PATH_DB)
	$(MAKE) --no-print-directory register-paths PATH_REPORT=$(GATE_PATH_REPORT) \
		PATH_REGISTERS='u_link.g_lane*.u_eb.u_buffer.u_macro u_filter_bank.u_history_?.u_memory.u_macro u_frontend.u_context_store.u_memory.u_macro' \
		PATH_ENDPOINTS='u_link.g_lane*.u_eb.u_read_gate.u_icg, u_filter_bank.u_history_?.u_memory_gate.u_icg, u_frontend.u_context_store.u_memory_gate.u_icg'

# sign-off's power figures split by kind, module and clock gate, from a sign-off run's power folder and
# workload activity (POWER_SIGNOFF) on its database (POWER_DB); a report for the run records. It must fail
# when the instances' power and the assumed memory power do not add up to sign-off's total.
POWER_SIGNOFF    ?= $(SIGNOFF_DIR)
POWER_DB         ?= $(FINAL_DB)
POWER_REPORT_DIR ?= $(BUILD_DIR)/power_report
POWER_REPORT      = python3 scripts/power_report.py

# power of a placed or globally routed database (ESTIMATE_DB) with the workload's activity, for judging a
# layout before detailed routing. Sign-off's power item runs the workload on that database's netlist and
# then stops at extraction, since nothing is routed; its activity file is read at TT on placement
# parasitics. It must fail without the activity.
ESTIMATE_DB  ?= $(GROUTE_DB)
ESTIMATE_DIR  = $(BUILD_DIR)/signoff/estimate
POWER_ESTIMATE = $(STAGE_ENV) FLOW_DB=$(abspath $(ESTIMATE_DB)) POWER_LIMITS=signoff/$(TOP).limits.toml \
	$(OPENROAD) scripts/power_estimate.tcl

.PHONY: power-estimate power-estimate-fault

power-estimate: $(ESTIMATE_DB)
	sed 's#^odb = .*#odb = "$(ESTIMATE_DB)"#' signoff/$(TOP).toml > $(BUILD_DIR)/estimate.toml
	$(SIGNOFF) run $(BUILD_DIR)/estimate.toml --only power -j $(NUM_CORES) --out $(ESTIMATE_DIR) > $(BUILD_DIR)/estimate.log || true
	test -s $(ESTIMATE_DIR)/activity/activity.tcl
	POWER_ACTIVITY=$(abspath $(ESTIMATE_DIR))/activity/activity.tcl $(POWER_ESTIMATE) | grep '^power_estimate: ' \
		| tee $(BUILD_DIR)/power_estimate.txt

power-estimate-fault: $(ESTIMATE_DB)
	$(call must_fail,POWER_ACTIVITY=/dev/null $(POWER_ESTIMATE) > /dev/null,power-estimate without the workload's activity)

# outline, pin spans and supply straps of a layout database, for the integration notes
LAYOUT_FACTS_DB  ?= $(FINAL_DB)
LAYOUT_FACTS_OUT ?= $(BUILD_DIR)/final/layout_facts.txt

.PHONY: layout-facts

layout-facts: $(LAYOUT_FACTS_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(LAYOUT_FACTS_DB)) $(OPENROAD) scripts/layout_facts.tcl > $(LAYOUT_FACTS_OUT).log 2>&1 \
		|| { tail -20 $(LAYOUT_FACTS_OUT).log; exit 1; }
	grep '^layout_facts: ' $(LAYOUT_FACTS_OUT).log > $(LAYOUT_FACTS_OUT)
	@cat $(LAYOUT_FACTS_OUT)

.PHONY: power-report power-report-fault

power-report: $(POWER_DB)
	@mkdir -p $(POWER_REPORT_DIR)
	$(STAGE_ENV) FLOW_DB=$(abspath $(POWER_DB)) POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF))/activity/activity.tcl \
		POWER_REPORT_DIR=$(abspath $(POWER_REPORT_DIR)) $(OPENROAD) scripts/power_hierarchy.tcl > $(POWER_REPORT_DIR)/hierarchy.log
	$(POWER_REPORT) $(POWER_SIGNOFF) $(POWER_REPORT_DIR) signoff/$(TOP).limits.toml $(POWER_REPORT_DIR)/power_report.txt

power-report-fault: power-report
	rm -rf $(POWER_REPORT_DIR)/fault
	mkdir -p $(POWER_REPORT_DIR)/fault/power
	cp $(POWER_SIGNOFF)/report.json $(POWER_REPORT_DIR)/fault/
	grep -v '\.u_macro\s' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_REPORT_DIR)/fault/power/instances.tsv
	$(call must_fail,$(POWER_REPORT) $(POWER_REPORT_DIR)/fault $(POWER_REPORT_DIR) signoff/$(TOP).limits.toml $(POWER_REPORT_DIR)/fault/power_report.txt,power-report without the memories' rows)

# spare cells of the latest layout database against the islands that placement made; the check must fail
# on a copy with one spare removed and one spare input on a live net
SPARE_DB       ?= $(firstword $(wildcard $(FINAL_DB) $(ROUTE_DB) $(GROUTE_DB) $(CTS_DB) $(PLACE_DB)))
SPARE_FAULT_DB  = $(BUILD_DIR)/faults/spare_broken.odb

.PHONY: spare-cells spare-cells-fault

spare-cells:
	$(STAGE_ENV) FLOW_DB=$(abspath $(SPARE_DB)) $(OPENROAD) scripts/spare_cells.tcl

$(SPARE_FAULT_DB): $(SPARE_DB) tests/faults/spare_broken.tcl
	@mkdir -p $(dir $@)
	$(STAGE_ENV) FLOW_DB=$(abspath $(SPARE_DB)) FAULT_DB=$(abspath $@) $(OPENROAD) tests/faults/spare_broken.tcl \
		> $(BUILD_DIR)/faults/spare_broken.log

spare-cells-fault: $(SPARE_FAULT_DB)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(SPARE_FAULT_DB)) $(OPENROAD) scripts/spare_cells.tcl,spare-cells with a spare removed and one rewired)

# SLVT share of the cells on the latest layout database; the check must fail below the measured share
SLVT_DB ?= $(firstword $(wildcard $(FINAL_DB) $(ROUTE_DB) $(CTS_DB) $(PLACE_DB)))

.PHONY: slvt-share slvt-share-fault

slvt-share:
	FLOW_DB=$(abspath $(SLVT_DB)) $(OPENROAD) scripts/slvt_share.tcl

slvt-share-fault:
	$(call must_fail,FLOW_DB=$(abspath $(SLVT_DB)) SLVT_LIMIT_PCT=5 $(OPENROAD) scripts/slvt_share.tcl,slvt-share with a 5% limit)

# clock figures of a layout database, memory clock pins counted; the check must fail on a late leaf, on
# a late memory clock pin and on a database it can't read
CLOCK_FAULT_DB  = $(BUILD_DIR)/faults/late_leaf.odb
MEMORY_FAULT_DB = $(BUILD_DIR)/faults/late_memory.odb

.PHONY: clock-report-fault

$(CLOCK_FAULT_DB): $(CLOCK_DB) tests/faults/late_leaf.tcl
	mkdir -p $(BUILD_DIR)/faults
	$(STAGE_ENV) FLOW_DB=$(abspath $(CLOCK_DB)) FAULT_DB=$(abspath $@) $(OPENROAD) tests/faults/late_leaf.tcl > $(BUILD_DIR)/faults/late_leaf.log

$(MEMORY_FAULT_DB): $(CLOCK_DB) tests/faults/late_memory.tcl
	mkdir -p $(BUILD_DIR)/faults
	$(STAGE_ENV) FLOW_DB=$(abspath $(CLOCK_DB)) FAULT_DB=$(abspath $@) $(OPENROAD) tests/faults/late_memory.tcl > $(BUILD_DIR)/faults/late_memory.log

clock-report-fault: $(CLOCK_FAULT_DB) $(MEMORY_FAULT_DB)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(CLOCK_FAULT_DB)) CLOCK_REPORT=$(abspath $(BUILD_DIR))/faults/late_leaf.clocks.txt $(OPENROAD) scripts/clock_report.tcl,clock-report with six buffers on a leaf)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(MEMORY_FAULT_DB)) CLOCK_REPORT=$(abspath $(BUILD_DIR))/faults/late_memory.clocks.txt $(OPENROAD) scripts/clock_report.tcl,clock-report with six buffers ahead of a memory clock pin)
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(BUILD_DIR))/faults/missing.odb $(OPENROAD) scripts/clock_report.tcl,clock-report on a missing database)

include flow/views.mk
