# ============================================================================
# signoff.mk : sign-off runs of both levels
# ============================================================================

SIGNOFF     ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff

# Make runs every recipe line that names $(MAKE) even under -n, so a line
# that also runs sign-off calls its sub-makes by this name, and make -n
# only prints it
SUBMAKE = $(MAKE) --no-print-directory

# A placed database where the flow has reached placement, else the netlist.
early_input = $(firstword $(wildcard $(BUILD)/$(1)/place/$(1).def) $(BUILD)/$(1)/synth/$(1).v)

.PHONY: lock check-design check-design-vmem_slice early-vmem early-vmem_slice signoff

lock: ## compare the limit files with the locked originals
	$(SIGNOFF) lock

check-design: ## design description, testbench, coverage and mutants of the top on the RTL
	$(SIGNOFF) run signoff/vmem.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/vmem.design

check-design-vmem_slice: ## design description, testbench, coverage and mutants of the slice on the RTL
	$(SIGNOFF) run signoff/vmem_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/vmem_slice.design

early-vmem_slice: ## constraints of the slice before routing
	$(SIGNOFF) run signoff/vmem_slice.toml -j $(THREADS) --early $(call early_input,vmem_slice) --out $(SIGNOFF_OUT)/vmem_slice.early

# Sign-off times the top at TT too, which takes the slice's TT view
early-vmem: $(BUILD)/vmem_slice/abstract/TT.done
early-vmem: ## constraints of the top before routing
	$(SIGNOFF) run signoff/vmem.toml -j $(THREADS) --early $(call early_input,vmem) --out $(SIGNOFF_OUT)/vmem.early

# The top's check of its levels reads the slice's report, so the slice runs
# first. A failed slice still lets the top run, and the target fails after.
# Each run writes its figures to runs/signoff.csv, which is committed. The
# project's own checks follow on the same results: the netlists and
# parasitics that sign-off itself exported and extracted, which exist even
# where the flow's own extraction refused a layout.
SIGNOFF_CHECKS := flat-timing clock-skew clock-slew slvt-share ir-sum bench-figures
SIGNOFF_VIEWS  := $(foreach level,vmem_slice vmem,\
                    FINAL_NETLIST_$(level)=$(SIGNOFF_OUT)/$(level)/layout/final.v \
                    PARASITICS_$(level)=$(SIGNOFF_OUT)/$(level)/parasitics)

# The late top's layout is built beside the slice's sign-off. Its sign-off
# takes the threads that the top's run frees, beside the top's design run
# and the own checks, whose flat sessions run two at a time so that the
# late run's 14 GiB and theirs fit in memory together.
LATE_THREADS    ?= 8
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAT    ?= FLAT_JOBS=2 FLAT_THREADS=3

# Machine memory in use, every 10 s. With THREADS=12 the peak is expected
# near 30 GiB (the late sign-off beside two flat sessions) and the run to
# take about 2 h: 18 min of layout, 11 of slice and 32 of top sign-off,
# then about 50 of late sign-off and own checks side by side.
SIGNOFF_MEMORY := $(SIGNOFF_OUT)/memory.tsv

signoff: ## full sign-off of the slice, then the top, then the late top beside the own checks
	@mkdir -p $(SIGNOFF_OUT)
	scripts/memory_log.sh $(SIGNOFF_MEMORY) & sampler=$$!; \
	status=0; \
	if $(SUBMAKE) final-vmem_slice views-vmem_slice final-vmem; then \
	  $(SUBMAKE) THREADS=$(LATE_THREADS) final-vmem_late > $(SIGNOFF_OUT)/late_layout.log 2>&1 & late=$$!; \
	  $(SIGNOFF) run signoff/vmem_slice.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/vmem_slice || status=1; \
	  wait $$late || { status=1; tail -n 20 $(SIGNOFF_OUT)/late_layout.log; }; \
	  $(SIGNOFF) run signoff/vmem.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/vmem || status=1; \
	  $(SUBMAKE) THREADS=$(LATE_THREADS) signoff-late > $(SIGNOFF_OUT)/late.log 2>&1 & late=$$!; \
	  $(SIGNOFF) run signoff/vmem.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/vmem.design || status=1; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(SUBMAKE) $(SIGNOFF_VIEWS) $(SIGNOFF_FLAT) $$check || status=1; \
	  done; \
	  wait $$late || status=1; \
	  cat $(SIGNOFF_OUT)/late.log; \
	else \
	  status=1; \
	fi; \
	kill $$sampler 2>/dev/null || true; \
	wait $$sampler || { echo "signoff: the memory sampler failed, so the run's memory is unknown"; status=1; }; \
	exit $$status
