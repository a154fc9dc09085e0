# ============================================================================
# checks.mk : equivalence and flow-result gates of both levels
# ============================================================================

.PHONY: equivalence-vmem_slice equivalence-vmem check-flow-vmem_slice check-flow-vmem

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Each proof takes the level's final netlist, else its placed one
equivalence-vmem_slice: ## prove the slice's last netlist equal to its RTL
	@$(call equivalence_run,vmem_slice)

equivalence-vmem: ## prove the top's last netlist equal to its RTL, slices as black boxes
	@$(call equivalence_run,vmem)

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------

FLOW_PENDING ?= signoff/pending

# check_flow LEVEL: the full session log stays beside the level's stages
define check_flow
mkdir -p $(BUILD)/$(1)/checks
$(call flow_env,$(1)) FLOW_PENDING=$(FLOW_PENDING) openroad -no_init -no_splash -exit scripts/check_flow.tcl 2>&1 \
  | tee $(BUILD)/$(1)/checks/flow.log | grep -E '^(PASS|FAIL|OPEN|note|check_flow|Error|\[ERROR|[0-9]+ passed)'
endef

check-flow-vmem_slice: ## macros, supplies, wiring, router DRC and slack of the slice's last stage
	@$(call check_flow,vmem_slice)

check-flow-vmem: ## macros, supplies, wiring, router DRC and slack of the top's last stage
	@$(call check_flow,vmem)
