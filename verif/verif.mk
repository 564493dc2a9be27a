# Port traces against release 1.1
# Releases 1.2 and 1.3 kept 1.1's function and ran this check. Release 1.4 changes the
# function, so the whole sign-off no longer runs it.

TRACE_DIR ?= $(BUILD)/trace
TRACE_JOBS ?= 4
TRACE_REFERENCE ?= 3ea16e7
TRACE_PATCH ?= eco/wgd_eco1.patch
TRACE_RTL ?= rtl

# Run every bench run on release 1.1 and on TRACE_RTL, and compare the traces cycle for cycle
.PHONY: trace-compare
trace-compare:
	$(PYTHON) scripts/trace_compare.py --design $(DESIGN) --reference $(TRACE_REFERENCE) --patch $(TRACE_PATCH) \
	    --rtl $(TRACE_RTL) --trace-source verif/wgd_port_trace.sv --work $(TRACE_DIR) --jobs $(TRACE_JOBS) \
	    --sim "$(BENCH_CMD)" --cell-models $(KIT_CELL_MODELS)

clean::
	rm -rf $(TRACE_DIR)

# Equivalence of the kept units to release 1.3
# The front end, the walker and the fit engine change in release 1.4, so the proofs take every
# other unit.

EQUIV_UNITS ?= wgd_sync wgd_reset_sync wgd_lowest_index wgd_window_fit wgd_run_scan wgd_alloc wgd_retire \
    wgd_launch wgd_regs
EQUIV_UNITS_DIR ?= $(BUILD)/equiv_units
EQUIV_UNITS_DESIGN ?= $(DESIGN)
EQUIV_UNITS_BASE ?= c96065a
EQUIV_UNITS_BASE_NAME ?= release 1.3
EQUIV_UNITS_WALL_S ?= 600

# Build four parameter sets side by side, each tool on one thread
EQUIV_UNITS_JOBS ?= 4
EQUIV_UNITS_THREADS ?= 1

# Prove every unit at each parameter set of its instances, both ways
.PHONY: equiv-units
equiv-units: $(BUILD)/tech/tech.mk
	$(PYTHON) scripts/unit_equiv.py --design $(EQUIV_UNITS_DESIGN) --base $(EQUIV_UNITS_BASE) \
	    --base-name "$(EQUIV_UNITS_BASE_NAME)" --units $(EQUIV_UNITS) --work $(EQUIV_UNITS_DIR) --tech $(BUILD)/tech \
	    $(addprefix --liberty ,$(EQUIV_LIBS)) --synth-cmd "$(UNIT_SYNTH_CMD)" --job-cmd "$(UNIT_JOB_CMD)" \
	    --equiv-cmd "$(EQUIV_CMD)" --effort $(SYNTH_EFFORT) --jobs $(EQUIV_UNITS_JOBS) \
	    --threads $(EQUIV_UNITS_THREADS) --budget-wall-s $(EQUIV_UNITS_WALL_S)

clean::
	rm -rf $(EQUIV_UNITS_DIR)
