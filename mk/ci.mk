# ============================================================================
# ci.mk : checks of every landing
# ============================================================================

# Each step runs even when an earlier one failed, so that one landing shows
# every failure. The slice is carried through detailed routing; the top
# through placement, as far as its flow goes today.
CI_STEPS := lock \
            check-design check-design-vmem_slice \
            final-vmem_slice place-vmem \
            early-vmem_slice early-vmem \
            check-floorplan-vmem_slice check-floorplan-vmem \
            check-flow-vmem_slice check-flow-vmem \
            equivalence-vmem_slice equivalence-vmem

.PHONY: ci
ci: ## every check of a landing, from a clean checkout
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
