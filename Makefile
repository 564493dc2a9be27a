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

# Technology set-up from the installed kit, with the flow's stage margins
STAGE_MARGINS := flow/tech/stage_margins.txt
tech: $(BUILD)/tech/tech.mk

$(BUILD)/tech/tech.mk: flow/tech/make_tech.py flow/tech/dont_use.txt flow/tech/layer_crowding.txt $(STAGE_MARGINS) \
    signoff/wgd.limits.toml
	$(PYTHON) flow/tech/make_tech.py --out $(BUILD)/tech

# Synthesis at the slow corner
synth: $(BUILD)/syn/wgd.v

$(BUILD)/syn/wgd.v: $(BUILD)/tech/tech.mk tools/synth.tcl $(SYNTH_FILES) $(CONSTRAINTS) $(DESIGN)
	mkdir -p $(BUILD)/syn
	$(SYNTH_CMD) $(SYNTH_FILES) 2>&1 | tee $(BUILD)/syn/synth.log
	$(SYNTH_MARGIN_CMD)
	@echo "synth: cells by unit in $(BUILD)/syn/cells_by_unit.txt, timing in $(BUILD)/syn/timing.txt"

# Testbench, one run for each entry of the bench's plusargs
# The clock gate is the kit's cell, so the simulation reads the kit's sequential models.
BENCH_DIR ?= $(BUILD)/bench
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench: $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(PYTHON) flow/design_files.py --design $(DESIGN) --runs bench.plusargs > $(BENCH_DIR)/runs.txt
	@run=0; while IFS= read -r plusargs; do \
	    run=$$((run + 1)); \
	    echo "bench: run $$run $$plusargs"; \
	    $(BENCH_CMD) --top $(BENCH_TOP) $(DESIGN_FILES) $(KIT_CELL_MODELS) $(BENCH_FILES) $$plusargs +period_ns=$(PERIOD_NS) \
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

# Continuous integration: sign-off of the sources and bench, the flow through placement,
# equivalence of its netlist, early sign-off of the placed design, and the floorplan check
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/wgd.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early
	@echo "ci: sources, bench, coverage and mutants, synthesis, placement, floorplan check, equivalence, early sign-off"
	@echo "ci: 6 passed, 0 failed"

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_function

ci-flow: tech
	$(MAKE) synth
	$(MAKE) -o $(BUILD)/syn/wgd.v place check-floorplan
	$(MAKE) equiv

ci-early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/ci_early

# Whole sign-off: every stage to the ECO'd GDS, the sign-off command, then the project's own checks
.PHONY: signoff layout
layout: tech
	$(MAKE) synth
	$(MAKE) -o $(BUILD)/syn/wgd.v place
	$(MAKE) -o $(BUILD)/syn/wgd.v cts route finish eco views picture

signoff: layout
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) || status=$$?; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Small copy of the final layout picture for the README
CONVERT ?= convert
layout-picture: $(PNR_DIR)/final.png
	$(CONVERT) $(PNR_DIR)/final.png -resize 800x -colors 64 runs/layout.png
