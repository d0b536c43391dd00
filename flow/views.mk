# hand-off views of the final layout in build/final, written to build/views
VIEWS_BUILD   ?= $(BUILD_DIR)
# the release that this checkout builds, from the one-line file RELEASE
VIEWS_RELEASE ?= $(strip $(file < RELEASE))
ifeq ($(VIEWS_RELEASE),)
$(error RELEASE is missing or empty, so the views can't name their release)
endif
VIEWS_ENV     = $(STAGE_ENV) FLOW_BUILD=$(abspath $(VIEWS_BUILD))
VIEWS_DIR     = $(VIEWS_BUILD)/views
VIEWS_WORK    = $(VIEWS_DIR)/work
VIEW_MODES    = func scan_shift
VIEW_CORNERS  = ss ff
VIEWS_DB      = $(VIEWS_BUILD)/final/$(TOP).odb
VIEWS_GDS     = $(VIEWS_BUILD)/final/$(TOP).gds
VIEWS_SPEF    = $(VIEWS_BUILD)/final/$(TOP).spef
VIEWS_NETLIST = $(VIEWS_BUILD)/final/$(TOP).v
VIEW_LEF      = $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBS     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner)_$(side).lib)))
VIEW_COPIES   = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS     = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
MODEL_SDCS    = $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(mode).model.sdc)

.PHONY: views check-lef check-lef-fault liberty-compare liberty-compare-fault

views: $(VIEWS_DIR)/MANIFEST.txt check-lef

$(VIEWS_WORK)/copies.inputs: $(VIEWS_GDS) FORCE
	$(call record_inputs,$@,$(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF),)

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_WORK)/copies.inputs
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_WORK)/copies.inputs
	cp $(VIEWS_NETLIST) $@

# ASAP7 has one set of extraction rules, so each corner gets the same SPEF
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/copies.inputs
	cp $(VIEWS_SPEF) $@

$(VIEWS_WORK)/abstract.inputs: $(VIEWS_DB) FORCE
	$(call record_inputs,$@,$(VIEWS_DB) flow/settings.tcl flow/abstract.tcl,$(TOOLS))

$(VIEW_LEF): $(VIEWS_WORK)/abstract.inputs
	$(VIEWS_ENV) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log
	@test -s $@

$(VIEWS_WORK)/%.model.sdc: constraints/%.sdc flow/view_sdc.tcl constraints/scan_enable_case.tcl
	@mkdir -p $(dir $@)
	tclsh flow/view_sdc.tcl model $< $@

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc flow/view_sdc.tcl constraints/scan_enable_case.tcl
	@mkdir -p $(dir $@)
	tclsh flow/view_sdc.tcl top $< $@

$(VIEWS_WORK)/timing.inputs: $(VIEWS_DB) $(MODEL_SDCS) FORCE
	$(call record_inputs,$@,$(VIEWS_DB) $(VIEWS_SPEF) $(MODEL_SDCS) flow/kit.tcl flow/timing_view.tcl,$(TOOLS))

# one session for each mode and corner, with only that corner's libraries loaded, writes its early and
# its late view
define timing_view
$(VIEWS_DIR)/$(TOP)_$(1)_$(2)_early.lib $(VIEWS_DIR)/$(TOP)_$(1)_$(2)_late.lib &: $(VIEWS_WORK)/timing.inputs
	$(VIEWS_ENV) FLOW_SDC=$(abspath $(VIEWS_WORK)/$(1).model.sdc) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
		$(OPENROAD) flow/timing_view.tcl 2>&1 | tee $(VIEWS_WORK)/$(1)_$(2).log
	@test -s $(VIEWS_DIR)/$(TOP)_$(1)_$(2)_early.lib
	@test -s $(VIEWS_DIR)/$(TOP)_$(1)_$(2)_late.lib
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_COPIES) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) flow/views_manifest.tcl
	FLOW_DIR=$(abspath flow) VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(VIEWS_DB) VIEWS_RELEASE=$(VIEWS_RELEASE) VIEW_TOOLS="OpenROAD $(strip $(shell openroad -version))" \
		tclsh flow/views_manifest.tcl
	@cat $@

# the abstract keeps every reserved track open and every pin on its edge and layer; the check must
# fail on copies with an obstruction across a reserved track, a west pin on M5 and a pin off its edge
LEF_FAULT_DIR = $(VIEWS_BUILD)/faults/lef
LEF_FAULTS    = reserved_obstruction:closed.by.obstruction west_pin_layer:on.M5,.not.M4 north_pin_off_edge:off.the.die.edge

check-lef: $(VIEW_LEF)
	$(VIEWS_ENV) LEF_FILE=$(abspath $(VIEW_LEF)) $(OPENROAD) scripts/check_lef.tcl

check-lef-fault: $(VIEW_LEF)
	rm -rf $(LEF_FAULT_DIR)
	FLOW_DIR=$(abspath flow) LEF_FILE=$(VIEW_LEF) FAULT_DIR=$(LEF_FAULT_DIR) tclsh tests/faults/lef_faults.tcl
	@for fault in $(LEF_FAULTS); do \
		name=$${fault%%:*}; message=$${fault#*:}; \
		if env $(VIEWS_ENV) LEF_FILE=$(abspath $(LEF_FAULT_DIR))/$$name.lef $(OPENROAD) scripts/check_lef.tcl \
			> $(LEF_FAULT_DIR)/$$name.log 2>&1; then \
			echo "check-lef passed with $$name"; exit 1; \
		fi; \
		if ! grep -q "check_lef: FAIL .*$$message" $(LEF_FAULT_DIR)/$$name.log; then \
			echo "check-lef failed with $$name, but not for its fault:"; cat $(LEF_FAULT_DIR)/$$name.log; exit 1; \
		fi; \
		echo "check-lef failed with $$name, as it must"; \
	done

# Port arcs of the views, read as the integration notes say, against the block's own timing with OCV in
# both modes at SS and FF, one session for each mode, corner and side. It must fail without the SS view,
# with the scan-shift view in place of the functional one, which times s_axil_wdata[0] on core_clk,
# with an early view whose clock-to-output comes from the latest path, as release 1.0's did, and with
# shift constraints that hold scan_en at the port, under which the block does not time the registers
# behind the clock gates.
STA                  = sta -no_init -no_splash -exit -threads $(NUM_CORES)
LIBERTY_COMPARE      = python3 scripts/liberty_compare.py --openroad "$(OPENROAD)" --sta "$(STA)"
LIBERTY_COMPARE_WORK = $(VIEWS_WORK)/liberty_compare
LIBERTY_FAULT_DIR    = $(VIEWS_BUILD)/faults/liberty_compare
FUNC_SS_VIEW         = $(abspath $(VIEWS_DIR))/$(TOP)_func_ss
SHIFT_SS_VIEW        = $(abspath $(VIEWS_DIR))/$(TOP)_scan_shift_ss

# No prerequisites: the script holds the database, SPEF and views to the manifest itself, and the
# views' prerequisites would start the layout stages again wherever a flow file has changed. Release
# 1.0's views can be added as columns: LIBERTY_COMPARE_OPTIONS="--before MODE_CORNER=FILE ...".
LIBERTY_COMPARE_OPTIONS ?=

liberty-compare:
	$(VIEWS_ENV) $(LIBERTY_COMPARE) $(LIBERTY_COMPARE_OPTIONS) --work $(LIBERTY_COMPARE_WORK) $(VIEWS_DIR)/liberty_comparison.txt

# $(call liberty_fault,CASE,ARGUMENTS,MESSAGE): the compare of one view must end with status 1 and
# name its fault
define liberty_fault
	@mkdir -p $(LIBERTY_FAULT_DIR)
	@env $(VIEWS_ENV) $(LIBERTY_COMPARE) --work $(LIBERTY_FAULT_DIR)/$(1) $(2) \
		$(LIBERTY_FAULT_DIR)/$(1).txt > $(LIBERTY_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "liberty-compare with $(1): ended with status $$status, not 1"; exit 1; fi; \
	if ! grep -q "$(3)" $(LIBERTY_FAULT_DIR)/$(1).log; then \
		echo "liberty-compare failed with $(1), but not for its fault:"; tail -20 $(LIBERTY_FAULT_DIR)/$(1).log; exit 1; \
	fi; \
	echo "liberty-compare with $(1): failed, as it must"
endef

liberty-compare-fault:
	$(call liberty_fault,missing_view,--only func_ss --early func_ss=$(FUNC_SS_VIEW)_missing.lib,FAIL early view of func at SS .* is missing)
	$(call liberty_fault,shift_view,--only func_ss --early func_ss=$(SHIFT_SS_VIEW)_early.lib --late func_ss=$(SHIFT_SS_VIEW)_late.lib,^func SS s_axil_wdata\[0\] ctrl_clk setup rise: block)
	$(call liberty_fault,latest_path_early,--only func_ss --early func_ss=$(FUNC_SS_VIEW)_late.lib,^func SS m_axis_tvalid core_clk early rise: view)
	$(call liberty_fault,scan_enable_at_port,--only scan_shift_ss --sdc scan_shift=$(abspath tests/faults/scan_shift_port_held.sdc),^scan_shift SS m_axis_tdata\[0\] scan_clk late: the block does not time it)

# every arc and the abstract against another release's views (VIEWS_BEFORE, a views folder); it must
# fail on a functional view set against a scan-shift one
VIEW_DIFF    = python3 scripts/view_diff.py
VIEWS_BEFORE ?=

.PHONY: view-diff view-diff-fault

view-diff:
	@test -n "$(VIEWS_BEFORE)" || { echo "view-diff: VIEWS_BEFORE names no views folder"; exit 1; }
	$(VIEW_DIFF) $(VIEWS_BEFORE) $(VIEWS_DIR) $(VIEWS_DIR)/view_diff.txt

view-diff-fault:
	$(call must_fail,$(VIEW_DIFF) --pair func_ss_late=scan_shift_ss_late $(VIEWS_DIR) $(VIEWS_DIR) $(VIEWS_WORK)/view_diff_fault.txt,view-diff on a functional view against a scan-shift view)
