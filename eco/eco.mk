# Release 1.1: functional ECO on the routed 1.0 database
#
# The frozen sources rebuild the 1.0 database unchanged. The ECO applies the
# patch to a copy, synthesizes the copy with the same script and settings,
# lists the cones that changed, and patches them into the routed database.

ECO_DIR ?= $(BUILD)/eco1
ECO_PATCH := eco/wgd_eco1.patch
ECO_CONFIG := signoff/wgd_eco1.toml
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/eco.odb
ECO_START_NETLIST := $(PNR_DIR)/eco.v

# The patched design description names its files under build/eco1/src from
# the project's root, so the copy is made there whatever BUILD says.
ECO_SRC := build/eco1/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_FILES = $(filter-out $(ECO_SRC)/rtl/macros/%,$(shell $(PYTHON) flow/design_files.py --design $(ECO_DESIGN) files))
ECO_LIBS = $(shell sed -n 's|^ *\(/.*\.lib\(\.gz\)*\) *$$|\1|p' $(BUILD)/tech/corner_ss.tcl)

.PHONY: eco1-source eco1-synth eco1-edit eco1-patch eco1-layout eco1-bench eco1-lint eco1-start-check \
    eco1-frozen eco1-settings eco1-checks

# Copy the frozen sources and apply the patch
eco1-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json $(DESIGN_FILES) $(BENCH_FILES) $(wildcard model/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@echo "eco1: patched copy in $(ECO_SRC)"

# Synthesize the patched copy with the same script and settings
eco1-synth: $(ECO_SYNTH_DIR)/wgd.v

$(ECO_SYNTH_DIR)/wgd.v: SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/wgd.v: $(ECO_DESIGN) tools/synth.tcl $(CONSTRAINTS) | $(BUILD)/tech/tech.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_CMD) $(ECO_SYNTH_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth: [0-9]* cells' $(ECO_SYNTH_DIR)/synth.log

# List the changed cones against the netlist that the routed database was built from
eco1-edit: $(ECO_DIR)/edit.tcl

$(ECO_DIR)/edit.tcl $(ECO_DIR)/edit.json &: $(ECO_SYNTH_DIR)/wgd.v $(BUILD)/syn/wgd.v $(ECO_START_NETLIST) eco/changed_cones.py
	$(PYTHON) eco/changed_cones.py --old $(BUILD)/syn/wgd.v --new $(ECO_SYNTH_DIR)/wgd.v \
	    --database-netlist $(ECO_START_NETLIST) --liberty $(ECO_LIBS) --prefix eco1 \
	    --out $(ECO_DIR)/edit.json --tcl $(ECO_DIR)/edit.tcl | tee $(ECO_DIR)/edit.log

# Patch the routed database and route the changed nets
# The result stands where the flow's final stage writes, so that the flow's
# timing ECO, clock measurement and views run on it unchanged.
eco1-patch: $(ECO_PNR_DIR)/final.odb

# The flow's own stages run on the same folder from a make of their own, which
# must not see this recipe in place of the final stage's.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR_DIR)))
$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def &: $(ECO_START) $(ECO_DIR)/edit.tcl eco/patch.tcl flow/fill.tcl \
    $(PNR_DIR)/reports/eco_clock_arrivals.tsv \
    $(BACKEND_COMMON) | $(BUILD)/tech/tech.mk
	@mkdir -p $(ECO_PNR_DIR)/logs
	@echo "eco1: patch stage, log in $(ECO_PNR_DIR)/logs/patch.log"
	@start=$$(date +%s); \
	TECH_DIR=$(BUILD)/tech FLOW_DIR=flow ECO_DIR=$(ECO_PNR_DIR) START_ODB=$(ECO_START) EDIT_TCL=$(ECO_DIR)/edit.tcl \
	    START_ARRIVALS=$(PNR_DIR)/reports/eco_clock_arrivals.tsv \
	    FUNC_SDC=$(PNR_SDC) THREADS=$(PNR_THREADS) $(PNR_CMD) eco/patch.tcl > $(ECO_PNR_DIR)/logs/patch.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/logs/patch.log; exit 1; }; \
	echo "eco1: patch stage took $$(( $$(date +%s) - start )) s"
	@grep '^ECO:' $(ECO_PNR_DIR)/logs/patch.log
endif

# Run the flow's timing ECO, clock measurement and views on the patched database
eco1-layout: $(ECO_PNR_DIR)/final.odb
	$(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) VIEW_CONFIG=$(ECO_CONFIG) -o $(ECO_PNR_DIR)/final.odb \
	    -o $(ECO_PNR_DIR)/final.def eco views

# Run the patched bench in the project's simulator
eco1-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench bench

# Lint the patched RTL at each register segment count
# Only 32 builds the generation bit; the others must still elaborate and lint
# clean, since from 33 up bit 5 of the slot field numbers slots.
ECO_LINT_SEGMENTS ?= 32 48 64 128
eco1-lint: $(ECO_DESIGN)
	$(PYTHON) eco/lint_settings.py --design $(ECO_DESIGN) --work $(ECO_DIR)/lint --segments $(ECO_LINT_SEGMENTS) \
	    --cell-models $(KIT_CELL_MODELS)

# Hold the rebuilt start database to the one that release 1.0 signed off (run r11)
eco1-start-check:
	$(PYTHON) eco/start_digest.py --def $(PNR_DIR)/eco.def --digest eco/start_digest.txt

# Write the frozen table from the start and the ECO'd layout
# The table is committed with the run that made it, so that a later run that
# changes any other cell of 1.0 fails the frozen check.
ECO_RUN ?= unnamed
eco1-frozen:
	$(PYTHON) eco/frozen_except.py --start $(PNR_DIR)/eco.def --start-path build/pnr/eco.def \
	    --final $(ECO_PNR_DIR)/eco.def --removed-list $(ECO_PNR_DIR)/reports/patch_removed.txt --run $(ECO_RUN) \
	    --out signoff/wgd_eco1.frozen.toml

# Prove the patched RTL equal to 1.0 at the settings that build no generation bit
ECO_EQUIV_SEGMENTS ?= 48 64 128
eco1-settings: $(ECO_DESIGN)
	$(PYTHON) eco/settings_equiv.py --old-design $(DESIGN) --new-design $(ECO_DESIGN) --segments $(ECO_EQUIV_SEGMENTS) \
	    --work $(ECO_DIR)/settings_equiv --threads $(EQUIV_THREADS) --tech $(BUILD)/tech

# The project's own checks on the ECO'd layout
# Stage margins and the two correlations judge the full flow's stages and
# estimates, which the ECO does not run: they stand for the 1.0 layout only.
# The floorplan and scan check reads the final layout, whose fill has taken
# the pin channels' placement blockages.
eco1-checks:
	@echo "eco1: stage margins, layer RC and slack correlation belong to the full flow, and are run on the 1.0 layout only"
	$(MAKE) --no-print-directory -k PNR_DIR=$(ECO_PNR_DIR) CHECKS_DIR=$(ECO_DIR)/checks DESIGN=$(ECO_DESIGN) \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) FINAL_DEF=$(ECO_PNR_DIR)/eco.def UTILIZATION_FLOORPLAN=$(PNR_DIR)/floorplan.def \
	    vt-share clock-tree utilization scan-shift xprop
	$(PYTHON) scripts/check_floorplan.py --tech $(BUILD)/tech --floorplan $(PNR_DIR)/floorplan.def \
	    --placed $(ECO_PNR_DIR)/eco.def --flow flow --final

clean::
	rm -rf $(ECO_DIR) $(ECO_SRC)
