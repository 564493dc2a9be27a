# Floorplan to placement

PNR_DIR ?= $(BUILD)/pnr
SPARE_PLAN = $(PNR_DIR)/spare_plan.txt
PNR_NETLIST ?= $(BUILD)/syn/wgd.v
PNR_SDC ?= constraints/wgd_func.sdc
OPENROAD ?= openroad
PNR_ENV = TECH_DIR=$(BUILD)/tech PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) FUNC_SDC=$(PNR_SDC) THREADS=$(PNR_THREADS) \
    LIMITS_FILE=signoff/wgd.limits.toml SPARE_PLAN=$(SPARE_PLAN)

.PHONY: floorplan macros pdn spare-plan place place-picture check-floorplan
floorplan: $(PNR_DIR)/floorplan.odb
macros: $(PNR_DIR)/macros.odb
pdn: $(PNR_DIR)/pdn.odb
spare-plan: $(SPARE_PLAN)
place: $(PNR_DIR)/place.odb
place-picture: $(PNR_DIR)/place.png

# Record the inputs of each stage by content
# A stage runs again only when the sum of its inputs changes, so a touched
# but unchanged script or netlist costs nothing.
define pnr_inputs
$(PNR_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(PNR_DIR)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

$(eval $(call pnr_inputs,floorplan,$(PNR_NETLIST) flow/floorplan.tcl $(BUILD)/tech/tech.mk))
$(eval $(call pnr_inputs,macros,$(PNR_DIR)/floorplan.def flow/macros.tcl))
$(eval $(call pnr_inputs,pdn,$(PNR_DIR)/macros.def flow/pdn.tcl))
$(eval $(call pnr_inputs,spare_plan,$(PNR_DIR)/pdn.def flow/spares.py $(PNR_DIR)/spare_settings.txt))
$(eval $(call pnr_inputs,place,$(PNR_DIR)/pdn.def $(SPARE_PLAN) flow/place.tcl flow/spares.tcl flow/scan_replace.tcl flow/scan.tcl \
    signoff/wgd.limits.toml $(PNR_SDC) $(CONSTRAINTS) $(STAGE_MARGINS)))

# Run one stage in the place and route tool
# Each stage writes its database and DEF, and reads the database before.
# It depends on the DEF before it through its inputs, so a stage that runs
# again with the same result leaves the next one alone.
$(PNR_DIR)/floorplan.odb $(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.inputs
$(PNR_DIR)/macros.odb $(PNR_DIR)/macros.def: $(PNR_DIR)/macros.inputs
$(PNR_DIR)/pdn.odb $(PNR_DIR)/pdn.def: $(PNR_DIR)/pdn.inputs
$(PNR_DIR)/place.odb $(PNR_DIR)/place.def: $(PNR_DIR)/place.inputs | $(BUILD)/tech/tech.mk

$(PNR_DIR)/%.odb $(PNR_DIR)/%.def:
	@echo "pnr: $* stage, log in $(PNR_DIR)/logs/$*.log"
	$(PNR_ENV) $(PNR_CMD) flow/$*.tcl > $(PNR_DIR)/logs/$*.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/$*.log; exit 1; }
	@grep -E '^(Floorplan|Macros|Spares|Scan|Place):' $(PNR_DIR)/logs/$*.log || true

# Plan the spare tiles on the power grid
# The budget is the specification's: 1% of the floorplan's core of 44,116 um2.
# The placement stage inserts the tiles after global placement, or before it
# with SPARES_AT=before_global_placement, which the plan records.
SPARE_BUDGET_UM2 ?= 441
SPARES_AT ?= after_global_placement
$(PNR_DIR)/spare_settings.txt: FORCE
	@mkdir -p $(PNR_DIR)
	@echo "insertion $(SPARES_AT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_PLAN): $(PNR_DIR)/spare_plan.inputs
	@echo "pnr: spare plan, log in $(PNR_DIR)/logs/spare_plan.log"
	$(PYTHON) flow/spares.py plan --def $(PNR_DIR)/pdn.def --tech $(BUILD)/tech --out $@ --budget-um2 $(SPARE_BUDGET_UM2) \
	    --insertion $(SPARES_AT) > $(PNR_DIR)/logs/spare_plan.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/spare_plan.log; exit 1; }
	@grep '^spares:' $(PNR_DIR)/logs/spare_plan.log

# Draw the placed layout
$(PNR_DIR)/place.png: $(PNR_DIR)/place.def flow/picture.tcl
	TECH_DIR=$(BUILD)/tech PICTURE_DEF=$(PNR_DIR)/place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py --tech $(BUILD)/tech --floorplan $(PNR_DIR)/floorplan.def \
	    --placed $(PNR_DIR)/place.def --flow flow

clean::
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.inputs $(PNR_DIR)/*.png $(PNR_DIR)/logs $(PNR_DIR)/reports
