# Checks of the targets that sign-off does not measure

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 3
PNR_DIR ?= $(BUILD)/pnr
OPENROAD ?= openroad
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
RCX_RULES ?= $(KIT_DIR)/rcx_patterns.rules
CELL_MODELS ?= $(KIT_DIR)/verilog/stdcell
CHECKS_SDC ?= constraints/wgd_func.sdc
RC_TECH_DIR ?= $(BUILD)/tech

# The final layout and netlist are the ones that sign-off reads
# The configuration names the layout under build/, which follows BUILD here, so
# that checks of another build folder read that folder's layout.
FINAL_DEF ?= $(patsubst build/%,$(BUILD)/%,$(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/wgd.toml", "rb"))["files"]["def"])'))
FINAL_NETLIST ?= $(PNR_DIR)/views/wgd.v
MACRO_MODELS = $(foreach file,$(DESIGN_FILES),$(if $(findstring rtl/macros/,$(file)),$(file)))

# Run every check
# The checks read the flow's results as they stand and never name them as
# prerequisites, so that a check does not start the flow again. Use make -k
# to run the rest after a failing one.
.PHONY: checks stage-margins rc-correlation slack-correlation vt-share clock-tree utilization scan-shift xprop
checks: stage-margins rc-correlation slack-correlation vt-share clock-tree utilization scan-shift xprop

# Setup margin of each stage at the slow corner
stage-margins:
	$(PYTHON) scripts/stage_margins.py --design $(DESIGN) --synthesis $(BUILD)/syn/margin.txt \
	    --placement $(PNR_DIR)/reports/place_wns.rpt --clock-tree $(PNR_DIR)/reports/cts_timing.txt \
	    --global-route $(PNR_DIR)/reports/global_route_timing.txt --margins $(STAGE_MARGINS)

# Layer RC of the flow against extraction of the routed block
# Synthesis, placement and the clock tree price wires by rc.tcl, and the
# global route stage by route_rc.tcl, so both are held to the fit.
rc-correlation:
	$(PYTHON) scripts/extract_rc.py --def $(PNR_DIR)/route.def --tech $(RC_TECH_DIR) --rules $(RCX_RULES) \
	    --spef $(CHECKS_DIR)/route.spef --openroad "$(OPENROAD)" --threads $(CHECKS_THREADS)
	$(PYTHON) scripts/rc_correlation.py --def $(PNR_DIR)/route.def --spef $(CHECKS_DIR)/route.spef \
	    --flow-rc placement=$(RC_TECH_DIR)/rc.tcl global_route=$(RC_TECH_DIR)/route_rc.tcl \
	    --lef $(shell sed -n 's/^set tech_lef //p' $(RC_TECH_DIR)/tech.tcl)

# Global-route slack of the worst endpoints against extracted slack
slack-correlation:
	$(PYTHON) scripts/extract_rc.py --def $(FINAL_DEF) --tech $(BUILD)/tech --rules $(RCX_RULES) \
	    --spef $(CHECKS_DIR)/final.spef --openroad "$(OPENROAD)" --threads $(CHECKS_THREADS)
	$(PYTHON) scripts/slack_correlation.py --design $(DESIGN) \
	    --global-route $(PNR_DIR)/reports/global_route_endpoints.rpt --def $(FINAL_DEF) --spef $(CHECKS_DIR)/final.spef \
	    --sdc $(CHECKS_SDC) --tech $(BUILD)/tech --work $(CHECKS_DIR) --openroad "$(OPENROAD)" --threads $(CHECKS_THREADS)

# Share of SLVT cells
vt-share:
	$(PYTHON) scripts/vt_share.py --def $(FINAL_DEF)

# Clock trees of the final layout against the specification's targets
# The targets stand in scripts/clock_targets.txt. The arrivals are those
# that the stage of the final DEF wrote.
FINAL_ARRIVALS ?= $(PNR_DIR)/reports/$(basename $(notdir $(FINAL_DEF)))_clock_arrivals.tsv
clock-tree:
	$(PYTHON) scripts/clock_report.py $(FINAL_ARRIVALS) --targets scripts/clock_targets.txt

# Utilization of the final layout over the floorplan's core
# The limit in percent is the specification's, from its Floorplan section.
UTILIZATION_LIMIT ?= 58
UTILIZATION_FLOORPLAN ?= $(PNR_DIR)/floorplan.def
utilization:
	$(PYTHON) scripts/utilization.py --def $(FINAL_DEF) --floorplan $(UTILIZATION_FLOORPLAN) --tech $(BUILD)/tech \
	    --limit $(UTILIZATION_LIMIT)

# Scan shift through every chain of the final netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --macro-models $(MACRO_MODELS) \
	    --cell-models $(CELL_MODELS) --work $(CHECKS_DIR)/scan --sim "$(BENCH_CMD)"

# Unknown values on the control outputs of the RTL and the synthesized netlist
xprop:
	$(PYTHON) scripts/xprop_check.py --sim "$(BENCH_CMD)" --sources $(DESIGN_FILES) \
	    --cell-models $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) --work $(CHECKS_DIR)/xprop
	$(PYTHON) scripts/xprop_check.py --sim "$(BENCH_CMD)" --sources $(MACRO_MODELS) \
	    --netlist $(SYNTH_DIR)/wgd.v --kit-models $(CELL_MODELS) --work $(CHECKS_DIR)/xprop_netlist --name xprop_netlist

# Lint of the RTL at every register segment count that the specification allows
# Only 32 builds the generation bit; the others must still elaborate and lint
# clean, since from 33 up bit 5 of the slot field numbers slots.
LINT_SEGMENTS ?= 32 48 64 128
.PHONY: lint-settings
lint-settings:
	$(PYTHON) scripts/lint_settings.py --design $(DESIGN) --work $(CHECKS_DIR)/lint --segments $(LINT_SEGMENTS) \
	    --cell-models $(KIT_CELL_MODELS)
