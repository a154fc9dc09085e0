# ============================================================================
# checks.mk : equivalence and flow-result gates of both levels
# ============================================================================

.PHONY: equivalence-vmem_slice equivalence-vmem equivalence-rtl check-flow-vmem_slice check-flow-vmem

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Each proof takes the level's final netlist, else its placed one
equivalence-vmem_slice: ## prove the slice's last netlist equal to its RTL
	@$(call equivalence_run,vmem_slice)

equivalence-vmem: ## prove the top's last netlist equal to its RTL, slices as black boxes
	@$(call equivalence_run,vmem)

# ----------------------------------------------------------------------------
# Changed RTL against the release
# ----------------------------------------------------------------------------

# Modules whose RTL has changed since the release, each with its level
RELEASE_COMMIT  ?= 802a5fe
RELEASE_CHANGED ?= vmem_request_stage
RELEASE_LEVEL_vmem_request_stage := vmem

# A file under rtl/ that differs from the release and is not listed fails
equivalence-rtl: ## prove each changed module's RTL equal to its RTL at the release
equivalence-rtl: $(addprefix equivalence-rtl-,$(RELEASE_CHANGED))
	@changed=$$(git diff --name-only $(RELEASE_COMMIT) -- rtl/); \
	for file in $$changed; do \
	  if [[ " $(patsubst %,rtl/%.sv,$(RELEASE_CHANGED)) " != *" $$file "* ]]; then \
	    echo "equivalence-rtl: FAIL, $$file has changed since $(RELEASE_COMMIT) and is not proved"; \
	    exit 1; \
	  fi; \
	done

define release_rules
.PHONY: equivalence-rtl-$(1)
equivalence-rtl-$(1):
	@$$(call equivalence_rtl_run,$(1),$(RELEASE_LEVEL_$(1)),$(RELEASE_COMMIT))
endef
$(foreach module,$(RELEASE_CHANGED),$(eval $(call release_rules,$(module))))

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
