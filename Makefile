# Sensillum-WGD build

BUILD ?= build
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# Sources from the design description
DESIGN := design.json
DESIGN_FILES := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) files)
SYNTH_FILES := $(filter-out rtl/macros/%,$(DESIGN_FILES))
BENCH_TOP := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) bench.top)
BENCH_FILES := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) bench.files)
PERIOD_NS := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) clocks.0.period_ns)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*/*.sdc)

.PHONY: all tech synth bench clean
all: synth

# Technology set-up from the installed kit
tech: $(BUILD)/tech/tech.mk

$(BUILD)/tech/tech.mk: flow/tech/make_tech.py flow/tech/dont_use.txt signoff/wgd.limits.toml
	$(PYTHON) flow/tech/make_tech.py --out $(BUILD)/tech

# Synthesis at the slow corner
synth: $(BUILD)/syn/wgd.v

$(BUILD)/syn/wgd.v: $(BUILD)/tech/tech.mk tools/synth.tcl $(SYNTH_FILES) $(CONSTRAINTS) $(DESIGN)
	mkdir -p $(BUILD)/syn
	$(SYNTH_CMD) $(SYNTH_FILES) 2>&1 | tee $(BUILD)/syn/synth.log
	@echo "synth: cells by unit in $(BUILD)/syn/cells_by_unit.txt, timing in $(BUILD)/syn/timing.txt"

# Testbench, one run for each entry of the bench's plusargs
BENCH_DIR ?= $(BUILD)/bench

bench: $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(PYTHON) flow/design_files.py --design $(DESIGN) --runs bench.plusargs > $(BENCH_DIR)/runs.txt
	@run=0; while IFS= read -r plusargs; do \
	    run=$$((run + 1)); \
	    echo "bench: run $$run $$plusargs"; \
	    $(BENCH_CMD) --top $(BENCH_TOP) $(DESIGN_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(PERIOD_NS) \
	        > $(BENCH_DIR)/run$$run.log 2>&1 || { tail -n 20 $(BENCH_DIR)/run$$run.log; exit 1; }; \
	    tail -n 1 $(BENCH_DIR)/run$$run.log | grep -qx 'BENCH PASS' \
	        || { tail -n 20 $(BENCH_DIR)/run$$run.log; echo "bench: run $$run did not end in BENCH PASS"; exit 1; }; \
	    echo "bench: run $$run passed"; \
	done < $(BENCH_DIR)/runs.txt

clean::
	rm -rf $(BUILD)/tech $(BUILD)/syn $(BENCH_DIR)

# Floorplan to GDS, and the project's own checks
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include tools/equiv.mk
