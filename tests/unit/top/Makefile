# ---------------------------------------------------------------------------
# Makefile : top level lint and smoke simulation
# ---------------------------------------------------------------------------
ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/top
COMMON  := $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/pipe_stage.sv
TOP     := $(wildcard $(ROOT)/rtl/top/*.sv)
STANDIN := $(wildcard standin/*.sv)

.PHONY: all lint sim

all: lint sim

lint:
	verilator --lint-only -Wall --threads 1 --top-module bfw_top $(COMMON) $(TOP) $(STANDIN)

sim:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/top_smoke.vvp -s top_smoke_tb $(COMMON) $(TOP) $(STANDIN) top_smoke_tb.sv
	vvp -n $(BUILD)/top_smoke.vvp
