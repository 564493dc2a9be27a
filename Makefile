# Sensillum-WGD build

BUILD ?= build
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# Sources from the design description
DESIGN ?= design.json
DESIGN_FILES := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) files)
SYNTH_FILES := $(foreach file,$(DESIGN_FILES),$(if $(findstring rtl/macros/,$(file)),,$(file)))
BENCH_TOP := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) bench.top)
BENCH_FILES := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) bench.files)
PERIOD_NS := $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) clocks.0.period_ns)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*/*.sdc)

.PHONY: all tech synth bench clean
all: synth

# Technology set-up from the installed kit, with the flow's stage margins
STAGE_MARGINS := flow/tech/stage_margins.txt
tech: $(BUILD)/tech/tech.mk

$(BUILD)/tech/tech.mk: flow/tech/make_tech.py flow/tech/dont_use.txt flow/tech/layer_crowding.txt \
    flow/tech/route_estimate.txt $(STAGE_MARGINS) signoff/wgd.limits.toml
	$(PYTHON) flow/tech/make_tech.py --out $(BUILD)/tech

# Synthesis at the slow corner
synth: $(SYNTH_DIR)/wgd.v

$(SYNTH_DIR)/wgd.v: $(BUILD)/tech/tech.mk tools/synth.tcl $(SYNTH_FILES) $(CONSTRAINTS) $(DESIGN)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTH_MARGIN_CMD)
	@echo "synth: cells by unit in $(SYNTH_DIR)/cells_by_unit.txt, timing in $(SYNTH_DIR)/timing.txt"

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
-include verif/verif.mk

# Continuous integration: sign-off of the sources and bench, the flow through placement,
# equivalence of its netlists, early sign-off of the placed design, the floorplan check,
# and lint at every register segment count
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/wgd.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_DIR ?= $(BUILD)/ci
CI_STEPS := function synthesis placement floorplan early equivalence lint

# Split the CI machine's 15 cores between the two branches
# The sign-off items and the flow run side by side. The flow's tools take 4
# threads each (tools.mk) and its steps run one at a time while the sign-off
# items run, so the sign-off command gets the other 11 in place of every core.
CI_FUNCTION_CORES ?= 11
CI_FLOW_CORES ?= 4

CI_COMMAND_function = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_CORES) --only $(CI_CHECKS) \
    --out $(BUILD)/signoff/ci_function
CI_COMMAND_synthesis = $(MAKE) --no-print-directory synth
CI_COMMAND_placement = $(MAKE) --no-print-directory -o $(BUILD)/syn/wgd.v place
CI_COMMAND_floorplan = $(MAKE) --no-print-directory -o $(BUILD)/syn/wgd.v check-floorplan
CI_COMMAND_early = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_FLOW_CORES) --early $(BUILD)/pnr/place.def \
    --out $(BUILD)/signoff/ci_early
CI_COMMAND_equivalence = $(MAKE) --no-print-directory -o $(BUILD)/syn/wgd.v equiv
CI_COMMAND_lint = $(MAKE) --no-print-directory lint-settings

# Run the steps two at a time and count their results
# A step that never ran leaves no result and counts as failed, as does a
# make that failed with every step passed.
.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: sign-off items and the flow side by side, each step logged in $(CI_DIR)"
	@status=0; $(MAKE) --no-print-directory -k -j2 ci-steps || status=$$?; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    result=$$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo "not run"); \
	    echo "ci: $$step $$result"; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then echo "ci: make exited $$status"; failed=1; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci-placement: ci-synthesis
ci-floorplan ci-early ci-equivalence: ci-placement

# Lint follows the flow on its cores
ci-lint: ci-equivalence

# Run one step with its output in its own log, and keep its result
# Only the tail of a failing step's log is printed, so that the branches'
# output does not interleave.
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@echo "ci: $* started"
	@start=$$(date +%s); status=0; \
	( $(CI_COMMAND_$*) ) > $(CI_DIR)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	    echo passed > $(CI_DIR)/$*.result; \
	    echo "ci: $* passed after $$seconds s"; \
	else \
	    echo "failed with exit $$status" > $(CI_DIR)/$*.result; \
	    tail -n 30 $(CI_DIR)/$*.log | sed 's/^/ci: $*: /'; \
	    echo "ci: $* FAILED with exit $$status after $$seconds s, log in $(CI_DIR)/$*.log"; \
	    exit 1; \
	fi

# Whole sign-off: every stage to the final GDS, the sign-off command, then the project's own checks
.PHONY: signoff layout
layout: tech
	$(MAKE) synth
	$(MAKE) -o $(BUILD)/syn/wgd.v place
	$(MAKE) -o $(BUILD)/syn/wgd.v cts route finish eco views picture spares-table

# The whole run takes some 36 GB at 6 cores, so it keeps to 6 and the checks follow it.
# SIGNOFF_FLAGS takes --release or --record for a release or a run to record.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
# The sign-off command has a recipe line of its own without $(MAKE), so that
# make -n prints it and does not run it. Each failure is noted in a file and
# the last line fails on any, after every check has run.
SIGNOFF_FAILURES := $(BUILD)/signoff_failures.txt
signoff: layout
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILURES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || echo "sign-off exit $$?" >> $(SIGNOFF_FAILURES)
	$(MAKE) -k checks lint-settings equiv-units || echo "project checks" >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "signoff: failed: $$(paste -sd, $(SIGNOFF_FAILURES))"; exit 1; fi

# Small copies of the final layout picture and the spare tiles' map for the README
CONVERT ?= convert
layout-picture: $(PNR_DIR)/final.png $(PNR_DIR)/reports/spares.tsv
	$(CONVERT) $(PNR_DIR)/final.png -resize 800x -colors 64 runs/layout.png
	$(CONVERT) $(PNR_DIR)/spares.png -resize 800x -colors 16 runs/spares.png
