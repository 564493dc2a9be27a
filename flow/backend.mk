# Clock tree to GDS and hand-off views

KLAYOUT ?= klayout
OPENROAD ?= openroad
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= $(BUILD)/pnr
PNR_SDC ?= constraints/wgd_func.sdc
VIEWS_FROM ?= eco
CTS_TOOL_ARGS ?=
ROUTE_ALLOW_OVERFLOW ?= 0
BACKEND_ENV = TECH_DIR=$(BUILD)/tech PNR_DIR=$(PNR_DIR) FUNC_SDC=$(PNR_SDC) THREADS=$(PNR_THREADS) \
    RCX_RULES=$(KIT_DIR)/rcx_patterns.rules KLAYOUT=$(KLAYOUT) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
    ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW)
BACKEND_COMMON := flow/corners.tcl flow/reports.tcl $(wildcard constraints/*.sdc constraints/*/*.sdc)
VIEW_CORNERS := ss tt ff

# Modes and their constraints from the sign-off configuration
VIEW_CONFIG ?= signoff/wgd.toml
VIEW_MODES := $(shell $(PYTHON) -c 'import tomllib; print(*(mode["name"] for mode in tomllib.load(open("$(VIEW_CONFIG)", "rb"))["mode"]))')
mode_sdc = $(shell $(PYTHON) -c 'import tomllib; print(*next(mode["sdc"] for mode in tomllib.load(open("$(VIEW_CONFIG)", "rb"))["mode"] if mode["name"] == "$(1)"))')
VIEW_FILES := wgd.gds wgd.lef wgd.v $(foreach corner,$(VIEW_CORNERS),wgd_$(corner).lib wgd_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),wgd_$(mode).sdc)

.PHONY: cts route finish eco views picture spares-table
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
finish: $(PNR_DIR)/final.gds
eco: $(PNR_DIR)/eco.gds
picture: $(PNR_DIR)/final.png

# Run a back-end stage and time it
# $(1) is the script's name, $(2) extra settings, $(3) the log's name.
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(3) stage, log in $(PNR_DIR)/logs/$(3).log"
	@start=$$(date +%s); \
	$(BACKEND_ENV) $(2) $(PNR_CMD) flow/$(1).tcl > $(PNR_DIR)/logs/$(3).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/$(3).log; exit 1; }; \
	echo "pnr: $(3) stage took $$(( $$(date +%s) - start )) s"
	@grep -E '^(Clock tree|Clock arrivals|Timing|Routing|Fill|Stream|ECO|Views):' $(PNR_DIR)/logs/$(3).log || true
endef

# Build the clock trees and repair timing
$(PNR_DIR)/cts.odb $(PNR_DIR)/cts.def &: $(PNR_DIR)/place.odb flow/cts.tcl $(BACKEND_COMMON) $(STAGE_MARGINS) | $(BUILD)/tech/tech.mk
	$(call run_stage,cts,,cts)
	$(PYTHON) scripts/clock_report.py $(PNR_DIR)/reports/cts_clock_arrivals.tsv --output $(PNR_DIR)/reports/cts_clocks.txt

# Route globally and in detail
$(PNR_DIR)/route.odb $(PNR_DIR)/route.def &: $(PNR_DIR)/cts.odb flow/route.tcl $(BACKEND_COMMON) $(STAGE_MARGINS) | $(BUILD)/tech/tech.mk
	$(call run_stage,route,,route)
	$(PYTHON) scripts/clock_report.py $(PNR_DIR)/reports/route_clock_arrivals.tsv --output $(PNR_DIR)/reports/route_clocks.txt

# Fill, save the final design and stream its GDS
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.gds &: $(PNR_DIR)/route.odb flow/finish.tcl flow/fill.tcl \
    flow/stream.tcl flow/gds_merge.py
	$(call run_stage,finish,,finish)

# Mend the last timing and router violations on the final design, then measure its clocks at every corner
$(PNR_DIR)/eco.odb $(PNR_DIR)/eco.def $(PNR_DIR)/eco.gds &: $(PNR_DIR)/final.odb flow/eco.tcl flow/fill.tcl \
    flow/stream.tcl flow/gds_merge.py flow/clock_arrivals.tcl $(BACKEND_COMMON) $(STAGE_MARGINS) | $(BUILD)/tech/tech.mk
	$(call run_stage,eco,,eco)
	$(call run_stage,clock_arrivals,ARRIVALS_FROM=eco,eco_clock_arrivals)
	$(PYTHON) scripts/clock_report.py $(PNR_DIR)/reports/eco_clock_arrivals.tsv --output $(PNR_DIR)/reports/eco_clocks.txt

# Write the hand-off views, each corner and mode in a session of its own, check that each one stands,
# and report the boundary figures that the integration guide gives
views: $(addprefix $(PNR_DIR)/views/,$(VIEW_FILES))
	$(PYTHON) flow/check_views.py --views $(PNR_DIR)/views --config $(VIEW_CONFIG) --corners $(VIEW_CORNERS)
	$(PYTHON) flow/view_figures.py --views $(PNR_DIR)/views --out $(PNR_DIR)/reports/view_figures.txt

# Take the GDS as it was streamed for sign-off, with the SRAMs as the kit's empty black boxes
$(PNR_DIR)/views/wgd.gds: $(PNR_DIR)/$(VIEWS_FROM).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(PNR_DIR)/views/wgd.lef $(PNR_DIR)/views/wgd.v &: $(PNR_DIR)/$(VIEWS_FROM).odb flow/views.tcl
	$(call run_stage,views,VIEW=abstract VIEWS_FROM=$(VIEWS_FROM),views_abstract)

$(PNR_DIR)/views/wgd_%.lib $(PNR_DIR)/views/wgd_%.spef &: $(PNR_DIR)/$(VIEWS_FROM).odb flow/views.tcl $(BACKEND_COMMON)
	$(call run_stage,views,VIEW=$* VIEWS_FROM=$(VIEWS_FROM),views_$*)

$(PNR_DIR)/views/wgd_%.sdc: $(PNR_DIR)/$(VIEWS_FROM).odb flow/views.tcl $(BACKEND_COMMON) $(VIEW_CONFIG)
	$(call run_stage,views,VIEW=mode MODE=$* MODE_SDC="$(call mode_sdc,$*)" VIEWS_FROM=$(VIEWS_FROM),views_$*)

# List every spare cell of the final layout with its kind, place and nets
# The table fails on a spare that a step removed, resized or moved, or rewired
# off its tile's tie net, and on a row position that lacks the spares' reach.
spares-table: $(PNR_DIR)/reports/spares.tsv

$(PNR_DIR)/reports/spares.tsv: $(PNR_DIR)/eco.def $(SPARE_PLAN) flow/spares.py
	$(PYTHON) flow/spares.py report --def $(PNR_DIR)/eco.def --tech $(BUILD)/tech --plan $(SPARE_PLAN) \
	    --keepouts $(PNR_DIR)/pdn.def --table $@ --picture $(PNR_DIR)/spares.mvg \
	    | tee $(PNR_DIR)/reports/spares.txt || { rm -f $@; exit 1; }
	$(CONVERT) mvg:$(PNR_DIR)/spares.mvg $(PNR_DIR)/spares.png

# Draw the final layout
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	TECH_DIR=$(BUILD)/tech PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_final.log 2>&1

clean::
	rm -rf $(PNR_DIR)/*.gds $(PNR_DIR)/*.spef $(PNR_DIR)/views
