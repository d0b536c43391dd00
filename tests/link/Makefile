# link unit bench: make -C tests/link [RTL=folder] [BUILD=folder]
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tests/link

SOURCES := $(addprefix $(RTL)/, sync_bit.sv reset_sync.sv clock_gate.sv mem_eb.sv decoder_8b10b.sv lane_rx.sv eb.sv \
             link_release.sv sample_path.sv link_registers.sv link.sv) \
           $(ROOT)/macros/fakeregfile_32x46.v $(ROOT)/tests/frontend/ICGx1_ASAP7_75t_R.sv

run: $(BUILD)/obj/Vlink_tb
	$(BUILD)/obj/Vlink_tb > $(BUILD)/link.log 2>&1; cat $(BUILD)/link.log
	grep -q "^BENCH PASS" $(BUILD)/link.log

$(BUILD)/obj/Vlink_tb: $(SOURCES) $(ROOT)/tests/link/link_tb.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -j 4 -Wno-fatal --top-module link_tb \
	  -Mdir $(BUILD)/obj $(SOURCES) $(ROOT)/tests/link/link_tb.sv > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

.PHONY: run
