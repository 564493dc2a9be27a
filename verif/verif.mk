# Port traces against release 1.1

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

# Equivalence of the kept units to release 1.1

EQUIV_UNITS ?= wgd_sync wgd_reset_sync wgd_lowest_index wgd_window_fit wgd_run_scan wgd_frontend wgd_alloc \
    wgd_retire wgd_launch wgd_regs
EQUIV_UNITS_DIR ?= $(BUILD)/equiv_units
EQUIV_UNITS_DESIGN ?= $(DESIGN)
EQUIV_UNITS_BASE ?= 3ea16e7
EQUIV_UNITS_PATCH ?= eco/wgd_eco1.patch
EQUIV_UNITS_WALL_S ?= 600

# Build four parameter sets side by side, each tool on one thread
EQUIV_UNITS_JOBS ?= 4
EQUIV_UNITS_THREADS ?= 1

# Prove every unit at each parameter set of its instances, both ways
.PHONY: equiv-units
equiv-units: $(BUILD)/tech/tech.mk
	$(PYTHON) scripts/unit_equiv.py --design $(EQUIV_UNITS_DESIGN) --base $(EQUIV_UNITS_BASE) \
	    --patch $(EQUIV_UNITS_PATCH) --units $(EQUIV_UNITS) --work $(EQUIV_UNITS_DIR) --tech $(BUILD)/tech \
	    $(addprefix --liberty ,$(EQUIV_LIBS)) --synth-cmd "$(UNIT_SYNTH_CMD)" --job-cmd "$(UNIT_JOB_CMD)" \
	    --equiv-cmd "$(EQUIV_CMD)" --effort $(SYNTH_EFFORT) --jobs $(EQUIV_UNITS_JOBS) \
	    --threads $(EQUIV_UNITS_THREADS) --budget-wall-s $(EQUIV_UNITS_WALL_S)

clean::
	rm -rf $(EQUIV_UNITS_DIR)

# Fit engine candidates against release 1.1

FIT_ASSERT_DIR ?= $(BUILD)/fit_assertions
FIT_ASSERT_JOBS ?= 4
FIT_ASSERT_SOURCE ?= rtl/wgd_fit.sv
FIT_ASSERT_CHECKER := verif/wgd_fit_candidates.sv
FIT_ASSERT_FILES = $(patsubst rtl/wgd_fit.sv,$(FIT_ASSERT_SOURCE),$(DESIGN_FILES))

# Run every bench run with the checker bound into the fit engine, FIT_ASSERT_JOBS at a time
# FIT_ASSERT_SOURCE takes the place of the fit engine, so that a changed copy can be run.
.PHONY: fit-assertions
fit-assertions: $(FIT_ASSERT_FILES) $(BENCH_FILES) $(FIT_ASSERT_CHECKER)
	rm -rf $(FIT_ASSERT_DIR)/runs
	mkdir -p $(FIT_ASSERT_DIR)/runs
	$(PYTHON) flow/design_files.py --design $(DESIGN) --runs bench.plusargs > $(FIT_ASSERT_DIR)/runs.txt
	@start=$$(date +%s); \
	count=$$(wc -l < $(FIT_ASSERT_DIR)/runs.txt); \
	[ $$count -gt 0 ] || { echo "fit-assertions: FAIL, $(DESIGN) lists no bench runs"; exit 1; }; \
	echo "fit-assertions: $$count runs with $(FIT_ASSERT_SOURCE), $(FIT_ASSERT_JOBS) at a time"; \
	$(MAKE) --no-print-directory -k -j $(FIT_ASSERT_JOBS) \
	    $$(for run in $$(seq 1 $$count); do echo $(FIT_ASSERT_DIR)/runs/run$$run.result; done); \
	failed=0; \
	for run in $$(seq 1 $$count); do \
	    result=$(FIT_ASSERT_DIR)/runs/run$$run.result; \
	    if [ ! -s $$result ]; then \
	        echo "fit-assertions: run $$run FAIL, did not run"; failed=$$((failed + 1)); \
	    else \
	        cat $$result; grep -q '^fit-assertions: run [0-9]* PASS' $$result || failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "fit-assertions: $$((count - failed)) passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Judge one run by its exit, its last bench line, its error lines and the checker's count
$(FIT_ASSERT_DIR)/runs/run%.result:
	@plusargs=$$(sed -n '$*p' $(FIT_ASSERT_DIR)/runs.txt); \
	log=$(FIT_ASSERT_DIR)/runs/run$*.log; \
	echo "fit-assertions: run $* $$plusargs"; \
	start=$$(date +%s); \
	$(BENCH_CMD) --top $(BENCH_TOP) $(FIT_ASSERT_FILES) $(KIT_CELL_MODELS) $(BENCH_FILES) $(FIT_ASSERT_CHECKER) \
	    $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	errors=$$(grep -ciE '^%?error' $$log); \
	summary=$$(grep '^fit candidates: [0-9]* checks' $$log | tail -n 1); \
	reason=""; \
	[ $$status -eq 0 ] || reason="$$reason, exit $$status"; \
	[ $$errors -eq 0 ] || reason="$$reason, $$errors error lines, first: $$(grep -m 1 -iE '^%?error' $$log)"; \
	grep -v '^fit candidates:' $$log | tail -n 1 | grep -qx 'BENCH PASS' || reason="$$reason, no BENCH PASS at the end"; \
	echo "$$summary" | grep -q '^fit candidates: [1-9][0-9]* checks, 0 failures$$' || reason="$$reason, checker count missing or failed"; \
	if [ -z "$$reason" ]; then \
	    echo "fit-assertions: run $* PASS in $$seconds s, $${summary#fit candidates: }" > $@; \
	else \
	    echo "fit-assertions: run $* FAIL in $$seconds s$$reason (log $$log)" > $@; \
	fi; \
	cat $@

clean::
	rm -rf $(FIT_ASSERT_DIR)
