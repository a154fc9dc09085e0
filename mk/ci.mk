# ============================================================================
# ci.mk : checks of every landing
# ============================================================================

# Two lanes run side by side: the checks on the RTL, and the layout of both
# levels through the final stage with the checks on its results. Each step
# runs even when an earlier one failed, so that one landing shows every
# failure. The layout lane takes THREADS, the RTL lane CI_RTL_THREADS.
# Flat timing and skew need both levels' SPEF, which the top cannot give
# while its route has shorts, so they run with make signoff only.
CI_RTL_THREADS ?= 4

CI_RTL_STEPS := lock \
                check-design check-design-vmem_slice \
                fourstate \
                equivalence-rtl

CI_LAYOUT_STEPS := final-vmem_slice final-vmem \
                   early-vmem_slice early-vmem \
                   check-floorplan-vmem_slice check-floorplan-vmem \
                   check-flow-vmem_slice check-flow-vmem \
                   equivalence-vmem_slice equivalence-vmem \
                   scan-shift-vmem_slice scan-shift-vmem \
                   slvt-share

CI_LOG := $(BUILD)/ci

# ci_lane NAME STEPS THREADS: runs the steps in order and leaves a summary
define ci_lane
passed=0; failed=0; \
for step in $(2); do \
  echo "=== $$step"; \
  if $(MAKE) --no-print-directory THREADS=$(3) $$step; then \
    passed=$$((passed + 1)); echo "=== $$step passed"; \
  else \
    failed=$$((failed + 1)); echo "=== $$step FAILED"; echo "$$step" >> $(CI_LOG)/$(1).failed; \
  fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: ci ci-rtl ci-layout
ci-rtl: ## the RTL lane of make ci
	@$(call ci_lane,rtl,$(CI_RTL_STEPS),$(CI_RTL_THREADS))

ci-layout: ## the layout lane of make ci
	@$(call ci_lane,layout,$(CI_LAYOUT_STEPS),$(THREADS))

# The lanes' output is kept apart in logs and printed whole when both end
ci: ## every check of a landing, from a clean checkout
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-rtl > $(CI_LOG)/rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOG)/layout.log 2>&1 & layout=$$!; \
	status=0; \
	wait $$rtl || status=1; \
	wait $$layout || status=1; \
	cat $(CI_LOG)/rtl.log $(CI_LOG)/layout.log; \
	echo "ci: $$(cat $(CI_LOG)/*.failed 2>/dev/null | wc -l) steps failed in $$(( $$(date +%s) - start )) s"; \
	for f in $(CI_LOG)/*.failed; do \
	  if test -f "$$f"; then sed 's/^/ci: failed /' "$$f"; fi; \
	done; \
	test $$status -eq 0
