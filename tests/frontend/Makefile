# frontend unit bench: make -C tests/frontend [BUILD=folder]
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tests/frontend
ENGINES := 1 2 3

RTL := $(addprefix $(ROOT)/rtl/,frontend.sv fe_engine.sv cordic.sv farrow.sv fe_agc.sv fe_loop.sv \
	slot.sv context_store.sv swap_registers.sv stream_out.sv mem_context.sv clock_gate.sv) \
	$(ROOT)/macros/fakeram7_64x256.v
CELLS := ICGx1_ASAP7_75t_R.sv

.PHONY: all lint
all: $(addprefix run-,$(ENGINES))

$(BUILD)/vectors/expected.hex: vectors.py $(ROOT)/model/frontend.py
	python3 -B vectors.py $(BUILD)/vectors

$(BUILD)/engines_%/Vfrontend_tb: frontend_tb.sv $(RTL) $(CELLS)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
		-GFE_ENGINES=$* --top-module frontend_tb --Mdir $(BUILD)/engines_$* \
		frontend_tb.sv $(RTL) $(CELLS) > $(BUILD)/engines_$*.build.log

run-%: $(BUILD)/engines_%/Vfrontend_tb $(BUILD)/vectors/expected.hex
	$(BUILD)/engines_$*/Vfrontend_tb +vectors=$(BUILD)/vectors | tee $(BUILD)/engines_$*.log
	grep -q "^BENCH PASS" $(BUILD)/engines_$*.log

lint:
	for engines in $(ENGINES); do \
		verilator --lint-only -Wall -GFE_ENGINES=$$engines --top-module frontend $(RTL) $(CELLS) || exit 1; \
	done
