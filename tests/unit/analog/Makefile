# ---------------------------------------------------------------------------
# Makefile : analog partition unit bench and synthesis count
# ---------------------------------------------------------------------------
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/analog
SEED    ?= 1
THREADS ?= 4

RTL := $(ROOT)/rtl/common/clock_gate.sv \
       $(ROOT)/rtl/common/sram_256x128.sv \
       $(ROOT)/rtl/common/sram_64x256.sv \
       $(wildcard $(ROOT)/rtl/analog/*.sv)

MODELS := $(ROOT)/sim/models/fakeram_256x128.v \
          $(ROOT)/sim/models/fakeram7_64x256.v \
          $(ROOT)/sim/models/ICGx1_ASAP7_75t_R.sv

.PHONY: sim synth clean

sim: $(BUILD)/vectors/expected.hex $(BUILD)/obj/Vanalog_weights_tb
	$(BUILD)/obj/Vanalog_weights_tb +vectors=$(BUILD)/vectors +verilator+seed+$(SEED)

$(BUILD)/vectors/expected.hex: generate.py $(ROOT)/model/bfw_model/analog.py
	python3 generate.py $(BUILD)/vectors --seed $(SEED)

$(BUILD)/obj/Vanalog_weights_tb: analog_weights_tb.sv $(RTL) $(MODELS)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-LATCH \
	  --top-module analog_weights_tb --Mdir $(BUILD)/obj \
	  analog_weights_tb.sv $(RTL) $(MODELS)

synth:
	mkdir -p $(BUILD)
	cd $(BUILD) && ROOT=$(ROOT) yosys -q -l $(BUILD)/synth.log -c $(CURDIR)/synth.tcl
	grep -E "cells|DFF|ICG|fakeram" $(BUILD)/stat.txt

clean:
	rm -rf $(BUILD)
