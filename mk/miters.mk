# ============================================================================
# miters.mk : proofs that surviving mutants change no defined value
# ============================================================================

.PHONY: miters
miters: ## prove each surviving mutant's miter from the RTL and the mutant's patch

MITER_BUILD   ?= $(BUILD)/miters
MITER_SECONDS ?= 1800
MITER_ENGINE  ?= smtbmc z3
MITER_DEFINES ?=
MITER_DEPTH   ?= 4

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each miter names the mutant's patch, the RTL file that it changes, the
# miter module and the RTL that the miter reads
MITERS := top_mutant_4 slice_mutant_4 slice_mutant_94 slice_mutant_108

MITER_PATCH_top_mutant_4     := tests/cases/miters/broadcast_slot6_enable.patch
MITER_PATCH_slice_mutant_4   := tests/cases/miters/slice_rdata_reset.patch
MITER_PATCH_slice_mutant_94  := tests/cases/miters/queue_entry9_write.patch
MITER_PATCH_slice_mutant_108 := tests/cases/miters/queue_entry1_tail.patch

MITER_MUTATED_top_mutant_4     := rtl/vmem_broadcast_register.sv
MITER_MUTATED_slice_mutant_4   := rtl/vmem_slice.sv
MITER_MUTATED_slice_mutant_94  := rtl/vmem_bank_queue.sv
MITER_MUTATED_slice_mutant_108 := rtl/vmem_bank_queue.sv

MITER_TOP_top_mutant_4     := broadcast_miter
MITER_TOP_slice_mutant_4   := slice_miter
MITER_TOP_slice_mutant_94  := queue_miter
MITER_TOP_slice_mutant_108 := queue_miter

MITER_RTL_top_mutant_4     := rtl/vmem_pkg.sv rtl/vmem_clock_gate.sv rtl/vmem_broadcast_register.sv
MITER_RTL_slice_mutant_94  := rtl/vmem_pkg.sv rtl/vmem_clock_gate.sv rtl/vmem_bank_queue.sv
MITER_RTL_slice_mutant_108 := $(MITER_RTL_slice_mutant_94)
MITER_RTL_slice_mutant_4   := rtl/vmem_pkg.sv rtl/vmem_clock_gate.sv rtl/vmem_bank_ram.sv \
                              rtl/vmem_return_ram.sv rtl/vmem_bank_queue.sv rtl/vmem_bank_controller.sv \
                              rtl/vmem_return_buffer.sv rtl/vmem_conflict_counter.sv rtl/vmem_slice.sv \
                              $(sort $(wildcard rtl/macros/*.sv))

# The slice's conflict counters are cut loose, so that the proof holds only
# the read register and its controls
MITER_CUT_slice_mutant_4 := cutpoint w:original.conflicts w:mutant.conflicts

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The RTL is copied with its concurrent assertions removed, because the
# formal reader cannot take them; the miters assume what they need. The
# mutant is the copy with the patch applied, under a module name of its own.
# The kit's clock gate is modelled as in the scan benches, and the clock
# gates run as real gated clocks.
define miter_rules
miters: miter-$(1)
.PHONY: miter-$(1)
miter-$(1):
	@rm -rf $(MITER_BUILD)/$(1) && mkdir -p $(MITER_BUILD)/$(1)/source
	@for file in $(MITER_RTL_$(1)); do \
	  perl -0pe 's/\w+\s*:\s*assert property\s*\(.*?\);\n//gs' $$$$file > $(MITER_BUILD)/$(1)/source/$$$$(basename $$$$file); \
	done
	@module=$$$$(basename $(MITER_MUTATED_$(1)) .sv); \
	patch -s -o - $(MITER_BUILD)/$(1)/source/$$$$module.sv $(MITER_PATCH_$(1)) \
	  > $(MITER_BUILD)/$(1)/source/$$$${module}_mutant.sv || { echo "FAIL: $(1) patch does not apply"; exit 1; }; \
	sed -i "s/^module $$$$module\$$$$/module $$$${module}_mutant/" $(MITER_BUILD)/$(1)/source/$$$${module}_mutant.sv; \
	grep -q "^module $$$${module}_mutant\$$$$" $(MITER_BUILD)/$(1)/source/$$$${module}_mutant.sv \
	  || { echo "FAIL: $(1) mutant module not renamed"; exit 1; }
	@cp tb/scan/clock_gates.v tb/miters/$(MITER_TOP_$(1)).sv $(MITER_BUILD)/$(1)/source/
	@sources="$$$$(cd $(MITER_BUILD)/$(1)/source && ls)"; \
	{ printf '[options]\nmode prove\nmulticlock on\ndepth $(MITER_DEPTH)\n\n[engines]\n$(MITER_ENGINE)\n\n[script]\n'; \
	  printf 'read_slang --unroll-limit 100000 $(foreach define,$(MITER_DEFINES),-D $(define)) --top $(MITER_TOP_$(1)) %s\n' "$$$$(echo $$$$sources)"; \
	  printf 'prep -flatten -top $(MITER_TOP_$(1))\n$(MITER_CUT_$(1))\n\n[files]\n'; \
	  for file in $$$$sources; do printf 'source/%s\n' $$$$file; done; } > $(MITER_BUILD)/$(1)/miter.sby
	@start=$$$$(date +%s); status=0; \
	(cd $(MITER_BUILD)/$(1) && timeout $(MITER_SECONDS) sby -f miter.sby > sby.log 2>&1) || status=$$$$?; \
	grep -E 'summary: (engine|successful|failed)|DONE' $(MITER_BUILD)/$(1)/sby.log | sed 's/^SBY *[0-9:]* *//' || true; \
	if [ $$$$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(MITER_BUILD)/$(1)/sby.log; then \
	  echo "FAIL: $(1) miter not proven (exit $$$$status, $$$$(( $$$$(date +%s) - start )) s)"; exit 1; \
	fi; \
	echo "PASS: $(1) miter proven in $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach miter,$(MITERS),$(eval $(call miter_rules,$(miter))))
