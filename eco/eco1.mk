# release 1.2: the high-water mark of the output FIFO, made in metal from release 1.1's spare cells.
# The patch goes to a copy of the sources, whose synthesis is the reference for equivalence; the layout
# change is eco/high_water.tcl on release 1.1's final database.
ECO1_DIR    = $(BUILD_DIR)/eco1
ECO1_SRC    = $(ECO1_DIR)/src
ECO1_PATCH  = eco/high_water.patch
ECO1_DB     = $(ECO1_DIR)/final/$(TOP).odb
ECO1_GDS    = $(ECO1_DIR)/final/$(TOP).gds
ECO1_SOURCES = $(shell find rtl tb model tests macros -type f) design.json

.PHONY: eco1-source eco1-synth eco1 eco1-gds

eco1-source: $(ECO1_SRC)/design.json
eco1: $(ECO1_DB)
eco1-gds: $(ECO1_GDS)

$(ECO1_SRC)/design.json: $(ECO1_PATCH) $(ECO1_SOURCES) eco/relocate.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests macros design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 eco/relocate.py $@ $(ECO1_SRC)

# the patched RTL through release 1.1's synthesis, in a build folder of its own
eco1-synth: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) DESIGN_JSON=$(ECO1_SRC)/design.json synth

$(ECO1_DIR)/final/inputs: $(FINAL_DB) FORCE
	$(call record_inputs,$@,$(FINAL_DB) $(STAGE_TCL) eco/high_water.tcl flow/extract_spef.tcl $(FLOW_SDC) constraints/scan_shift.sdc,$(TOOLS))

$(ECO1_DB): $(ECO1_DIR)/final/inputs
	$(STAGE_ENV) ECO_START=$(abspath $(FINAL_DB)) ECO_DIR=$(abspath $(ECO1_DIR)/final) \
		$(OPENROAD) eco/high_water.tcl 2>&1 | tee $(ECO1_DIR)/final/log.txt
	@test -s $@

$(ECO1_GDS): $(ECO1_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO1_DIR)/final/klayout.lyt --reference-dir $(ECO1_DIR)/final --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO1_DIR)/final/$(TOP).def \
		-rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO1_DIR)/final/klayout.lyt \
		-rd out_file=$(ECO1_DIR)/final/streaming.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_DIR)/final/gds_log.txt
	mv $(ECO1_DIR)/final/streaming.gds $@

# sign-off and the own checks on the changed layout
ECO1_SPEF   = $(ECO1_DIR)/final/$(TOP).spef
ECO1_USED   = $(ECO1_DIR)/final/spares_used.txt
ECO1_CHECKS = eco1-four-state eco1-check-routed eco1-scan-shift eco1-gray-bus eco1-clock-report eco1-slvt-share \
              eco1-spare-cells eco1-spare-cells-fault eco1-hold-paths eco1-stream-model eco1-stream-model-fault \
              eco1-views eco1-view-diff eco1-view-diff-fault eco1-power-report eco1-layout-facts eco1-frontend-bench

.PHONY: signoff-run-eco1 own-checks-eco1 $(ECO1_CHECKS)

signoff-run-eco1: $(ECO1_GDS) eco1-synth
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(NUM_CORES) --record --out $(BUILD_DIR)/signoff/$(TOP)_eco1

own-checks-eco1: $(ECO1_CHECKS)

# the release bars on both configurations, after make signoff; make -j 2 runs the two side by side
.PHONY: signoff-release signoff-release-base signoff-release-eco1

signoff-release: signoff-release-base signoff-release-eco1

signoff-release-base: $(FINAL_GDS)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(NUM_CORES) --release --out $(BUILD_DIR)/signoff/release

signoff-release-eco1: $(ECO1_GDS) eco1-synth
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(NUM_CORES) --release --out $(BUILD_DIR)/signoff/release_eco1

# the four-state check takes the patch's RTL part alone
eco1-four-state:
	mkdir -p $(ECO1_DIR)
	awk '/^diff --git/ { keep = ($$3 ~ /^a\/rtl\//) } keep' $(ECO1_PATCH) > $(ECO1_DIR)/rtl.patch
	scripts/four_state.sh $(ECO1_DIR)/four_state $(ECO1_DIR)/rtl.patch

eco1-check-routed: $(ECO1_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(ECO1_DB)) $(OPENROAD) scripts/check_floorplan.tcl

eco1-scan-shift: $(ECO1_DB)
	scripts/scan_shift.sh $(ECO1_DIR)/final/$(TOP).v $(ECO1_DIR)/scan_shift

eco1-gray-bus: $(ECO1_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(ECO1_DB)) FLOW_SPEF=$(abspath $(ECO1_SPEF)) $(OPENROAD) scripts/gray_bus.tcl

eco1-clock-report: $(ECO1_DB)
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO1_DB)

eco1-slvt-share: $(ECO1_DB)
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(ECO1_DB)

eco1-spare-cells: $(ECO1_DB)
	$(STAGE_ENV) FLOW_DB=$(abspath $(ECO1_DB)) SPARE_USED=$(abspath $(ECO1_USED)) $(OPENROAD) scripts/spare_cells.tcl

# the used list with one more spare, still on its tie net, must fail, and so must a used flop whose SE
# left scan_en
eco1-spare-cells-fault: $(ECO1_DB)
	{ cat $(ECO1_USED); echo spare_00_nand2_0; } > $(ECO1_DIR)/spares_used_fault.txt
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(ECO1_DB)) SPARE_USED=$(abspath $(ECO1_DIR))/spares_used_fault.txt $(OPENROAD) scripts/spare_cells.tcl,spare-cells with an unused spare listed as used)
	$(STAGE_ENV) FLOW_DB=$(abspath $(ECO1_DB)) FAULT_DB=$(abspath $(ECO1_DIR))/spare_used_fault.odb \
		$(OPENROAD) tests/faults/spare_used_scan_enable.tcl > $(ECO1_DIR)/spare_used_fault.log
	$(call must_fail,env $(STAGE_ENV) FLOW_DB=$(abspath $(ECO1_DIR))/spare_used_fault.odb SPARE_USED=$(abspath $(ECO1_USED)) $(OPENROAD) scripts/spare_cells.tcl,spare-cells with a used flop off scan_en)

eco1-hold-paths: $(ECO1_DB)
	for mode in func scan_shift; do \
		env $(STAGE_ENV) FLOW_SDC=$(abspath constraints)/$$mode.sdc FLOW_DB=$(abspath $(ECO1_DB)) FLOW_SPEF=$(abspath $(ECO1_SPEF)) \
			$(OPENROAD) scripts/hold_paths.tcl > $(ECO1_DIR)/final/hold_paths_$$mode.log || exit 1; \
		grep -v '^\[' $(ECO1_DIR)/final/hold_paths_$$mode.log > $(ECO1_DIR)/final/hold_paths_$$mode.txt; \
	done

# release 1.2's hand-off views from its own final database, in build/eco1/views, with the LEF check, the
# compare against the ECO layout's own timing and their failing cases
ECO1_VIEWS_DIR = $(ECO1_DIR)/views
eco1-views: $(ECO1_GDS)
	$(MAKE) --no-print-directory VIEWS_BUILD=$(ECO1_DIR) VIEWS_RELEASE=1.2 views check-lef-fault liberty-compare liberty-compare-fault

# every arc of release 1.2's views against release 1.1's, and the two abstracts; it must fail on a
# functional view set against a scan-shift one
VIEW_DIFF = python3 scripts/view_diff.py
eco1-view-diff: eco1-views views
	$(VIEW_DIFF) $(VIEWS_DIR) $(ECO1_VIEWS_DIR) $(ECO1_VIEWS_DIR)/view_diff.txt

eco1-view-diff-fault: eco1-views
	$(call must_fail,$(VIEW_DIFF) --pair func_ss_late=scan_shift_ss_late $(ECO1_VIEWS_DIR) $(ECO1_VIEWS_DIR) $(ECO1_DIR)/view_diff_fault.txt,view-diff on a functional view against a scan-shift view)

# sign-off's power of the ECO layout, split as for release 1.1
eco1-power-report: $(ECO1_DB)
	$(MAKE) --no-print-directory power-report POWER_SIGNOFF=$(BUILD_DIR)/signoff/$(TOP)_eco1 POWER_DB=$(ECO1_DB) \
		POWER_REPORT_DIR=$(ECO1_DIR)/power_report

eco1-layout-facts: $(ECO1_DB)
	$(MAKE) --no-print-directory layout-facts LAYOUT_FACTS_DB=$(ECO1_DB) LAYOUT_FACTS_OUT=$(ECO1_DIR)/final/layout_facts.txt

# the reference model's FIFO rule against its worked cases; it must fail with the mark taken after the edge
eco1-stream-model: $(ECO1_SRC)/design.json
	python3 -B $(ECO1_SRC)/tests/stream/test_stream.py

eco1-stream-model-fault: $(ECO1_SRC)/design.json
	rm -rf $(ECO1_DIR)/model_fault
	cp -r $(ECO1_SRC) $(ECO1_DIR)/model_fault
	sed -i 's/^        self.fill += int(accept) - int(take)$$/&\n        self.high_water = max(self.high_water, self.fill)/' $(ECO1_DIR)/model_fault/model/stream.py
	grep -q 'max(self.high_water, self.fill)' $(ECO1_DIR)/model_fault/model/stream.py
	$(call must_fail,python3 -B $(ECO1_DIR)/model_fault/tests/stream/test_stream.py,stream model with the mark taken after the edge)

# the frontend unit bench on the patched sources, with the renamed answer port
.PHONY: eco1-frontend-bench

eco1-frontend-bench: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory -C $(ECO1_SRC)/tests/frontend BUILD=$(abspath $(ECO1_DIR))/tests/frontend

signoff: $(ECO1_GDS) eco1-synth

# the function checks on the patched sources, which CI runs after release 1.1's
FUNCTION_ECO1_DIR = $(BUILD_DIR)/signoff/function_eco1

.PHONY: function-eco1

function-eco1: $(ECO1_SRC)/design.json
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out $(FUNCTION_ECO1_DIR)
