# Equivalence of the netlists to the RTL

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_SYN_DIR ?= $(BUILD)/syn
EQUIV_PLACED ?= $(BUILD)/pnr/place.v
EQUIV_WALL_S ?= 900
EQUIV_TOP = $(shell $(PYTHON) flow/design_files.py --design $(DESIGN) top)

# Take the slow corner's cells and the macros, which stay black boxes compared at their pins
EQUIV_LIBS = $(shell sed -n 's|^ *\(/.*\.lib\(\.gz\)*\) *$$|\1|p' $(BUILD)/tech/corner_ss.tcl)

# The flow rewires the scan outputs, which the RTL ties low
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_PLACED_CONSTANTS ?= scan_en=0

.PHONY: equiv equiv-syn equiv-place
equiv:
	$(MAKE) --no-print-directory equiv-syn
	$(MAKE) --no-print-directory equiv-place

equiv-syn: $(EQUIV_DIR)/ref/ref.v $(EQUIV_SYN_DIR)/wgd.v
	$(call equiv_run,syn,$(EQUIV_SYN_DIR)/wgd.v,)

equiv-place: $(EQUIV_DIR)/ref/ref.v $(EQUIV_PLACED)
	$(call equiv_run,place,$(EQUIV_PLACED),$(EQUIV_PLACED_CONSTANTS))

# Write the RTL as a reference without the scan outputs
$(EQUIV_DIR)/ref/ref.v: $(BUILD)/tech/tech.mk $(SYNTH_FILES) $(DESIGN) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: writing the reference, log in $(@D)/ref.log"
	$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --threads $(EQUIV_THREADS) --findings $(@D)/ref.findings -o $@ $(SYNTH_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }
	@echo "equiv: reference findings by kind: $$(cut -d' ' -f1 $(@D)/ref.findings | sort | uniq -c | xargs)"

# Prove one netlist in its own folder
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real path and reads copies from inputs/ below.
define equiv_run
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv: $(1): proving $(2) against the RTL, $(EQUIV_THREADS) threads, $(EQUIV_WALL_S) s budget"
	$(PYTHON) tools/equiv_job.py --run-dir $$(realpath $(EQUIV_DIR)/$(1)) --template tools/equiv.yaml.in --design $(DESIGN) \
	    --reference $(EQUIV_DIR)/ref/ref.v --netlist $(2) --hints $(EQUIV_SYN_DIR)/hints \
	    $(addprefix --liberty ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    $(addprefix --constant ,$(3)) --threads $(EQUIV_THREADS) --budget-wall-s $(EQUIV_WALL_S)
	@cd $$(realpath $(EQUIV_DIR)/$(1)) && start=$$(date +%s) && status=0 \
	    && { $(EQUIV_CMD) job.yaml 2>&1 | tee eqcheck.out || status=$$?; } \
	    && echo "equiv: $(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_DIR)/$(1)/eqcheck.log" \
	    && { [ $$status -eq 0 ] || { echo "equiv: $(1): FAIL, only exit 0 proves equivalence"; exit 1; }; } \
	    && echo "equiv: $(1): PASS"
endef

clean::
	rm -rf $(EQUIV_DIR)

# One unit's netlist or reference, and its proof job, for the proofs against release 1.1
UNIT_SYNTH_CMD = $(SYNTH) tools/unit_equiv.tcl
UNIT_JOB_CMD = $(PYTHON) tools/equiv_job.py --template tools/equiv.yaml.in
