# filter bank unit bench: make -C tests/bank [BUILD=folder]
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/bank

SOURCES := $(addprefix $(ROOT)/rtl/, filter_bank.sv bank_schedule.sv history.sv coef_store.sv bank_mac.sv \
             bank_multiplier.sv fft.sv fft_butterfly.sv twiddle_rom.sv fft_bank.sv bank_readout.sv \
             mem_history.sv mem_coef.sv mem_fft.sv clock_gate.sv) \
           $(addprefix $(ROOT)/macros/, fakeram_256x128.v fakeram7_256x34.v fakeregfile_128x64.v) \
           $(ROOT)/tests/frontend/ICGx1_ASAP7_75t_R.sv

run: $(BUILD)/obj/Vbank_tb $(BUILD)/cases/bins_0.hex
	$(BUILD)/obj/Vbank_tb +cases=$(BUILD)/cases

$(BUILD)/cases/bins_0.hex: $(ROOT)/tests/bank/make_cases.py $(ROOT)/model/bank.py
	python3 $(ROOT)/tests/bank/make_cases.py $(BUILD)/cases

$(BUILD)/obj/Vbank_tb: $(SOURCES) $(ROOT)/tests/bank/bank_tb.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 4 -Wno-fatal --assert --timescale 1ns/1ps --top-module bank_tb \
	  -Mdir $(BUILD)/obj $(SOURCES) $(ROOT)/tests/bank/bank_tb.sv

.PHONY: run
