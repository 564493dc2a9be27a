# Tool commands and their fixed options

# Thread counts, pinned so that runs repeat
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 1
EQUIV_THREADS ?= 4

# Synthesis
SYNTH ?= gatesyn
SYNTH_EFFORT ?= max
SYNTH_DIR ?= $(BUILD)/syn
SYNTH_CMD = $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
    $(BUILD)/tech $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_EFFORT) constraints/wgd_func.sdc
SYNTH_MARGIN_CMD = $(PYTHON) tools/synth_margin.py $(SYNTH_DIR)/synth.run.json $(SYNTH_DIR)/margin.txt \
    --held $(SYNTH_DIR)/held_margin.txt

# Place and route, which takes OpenROAD's command line and Tcl
PNR ?= laypnr
PNR_EXE ?= $(shell command -v $(PNR))
PNR_CMD = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Simulation
SIM ?= poppy
BENCH_CMD = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1

# Equivalence
EQUIV ?= eqcheck
EQUIV_CMD = $(EQUIV) --config

# Fail at once when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done
	@echo "tools: $(SYNTH) $(PNR) $(SIM) $(EQUIV) found"
