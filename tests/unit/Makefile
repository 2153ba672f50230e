# unit checks of the ECC pair, the macro models and the clock gate, built with Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/unit
SEED ?= 1
THREADS ?= 4

KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECC_RTL ?= $(ROOT)/rtl/tm_ecc_encode.sv $(ROOT)/rtl/tm_ecc_decode.sv
RAM_MODELS ?= $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv
GATE_RTL ?= $(ROOT)/rtl/tm_clock_gate.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS)

.PHONY: all ecc fakeram clock_gate
all: ecc fakeram clock_gate

# a run passes on exit status 0 with its pass line printed
define run_check
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top $(1)_tb -Mdir $(BUILD)/$(1) $(2) > $(BUILD)/$(1)_build.log 2>&1
	$(BUILD)/$(1)/V$(1)_tb +seed=$(SEED) > $(BUILD)/$(1).log 2>&1; status=$$?; cat $(BUILD)/$(1).log; test $$status -eq 0 && grep -q '^UNIT PASS' $(BUILD)/$(1).log
endef

ecc:
	$(call run_check,ecc,$(ROOT)/tests/unit/ecc_tb.sv $(ECC_RTL))

fakeram:
	$(call run_check,fakeram,$(ROOT)/tests/unit/fakeram_tb.sv $(RAM_MODELS))

clock_gate:
	$(call run_check,clock_gate,$(ROOT)/tests/unit/clock_gate_tb.sv $(GATE_RTL) -v $(KIT_CELLS))
