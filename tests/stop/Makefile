# stop bench: make -C tests/stop [RTL=folder] [BUILD=folder]
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tests/stop

# the top's RTL in design.json's order, taken from RTL
RTL_FILES := $(shell python3 -c "import json; print(' '.join(name.split('/', 1)[1] for name in json.load(open('$(ROOT)/design.json'))['files']))")
$(if $(RTL_FILES),,$(error design.json gave no RTL files))

SOURCES := $(addprefix $(RTL)/, $(RTL_FILES)) $(wildcard $(ROOT)/macros/*.v) $(wildcard $(ROOT)/tests/frontend/*_ASAP7_75t_R.sv)
BENCH   := $(addprefix $(ROOT)/tb/, jesd_transmitter.sv jesd_lane.sv axil_master.sv stream_sink.sv) $(ROOT)/tests/stop/stop_tb.sv

# sign-off builds benches with the time scale 1ns/1ps; the bench reads tests/cases from the project's root
run: $(BUILD)/obj/Vstop_tb
	cd $(ROOT) && $(BUILD)/obj/Vstop_tb > $(BUILD)/stop.log 2>&1; cat $(BUILD)/stop.log
	grep -q "^BENCH PASS" $(BUILD)/stop.log

$(BUILD)/obj/Vstop_tb: $(SOURCES) $(BENCH) $(ROOT)/tests/stop/Makefile
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module stop_tb \
	  -Mdir $(BUILD)/obj $(SOURCES) $(BENCH) > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

.PHONY: run
