# ============================================================================
# fourstate.mk : four-state reset simulation of the top's RTL
# ============================================================================

SIM_TOOLS ?= tools/sim.mk
include $(SIM_TOOLS)

.PHONY: fourstate

VERIF_BUILD       ?= $(BUILD)/verif
FOURSTATE_BUILD    = $(VERIF_BUILD)/fourstate
FOURSTATE_SECONDS ?= 600
FOURSTATE_DEFINES ?=
FOURSTATE_FILES    = tb/scan/clock_gates.v $(sort $(wildcard rtl/macros/*.sv)) $(RTL_FILES) \
                     tb/fourstate/fourstate_tb.sv

# FOURSTATE_DEFINES=FOURSTATE_FORCE_X=dut.hresp forces one output unknown
fourstate: ## four-state RTL simulation through both resets, no control output unknown after
	@rm -rf $(FOURSTATE_BUILD) && mkdir -p $(FOURSTATE_BUILD)
	@printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE_BUILD)/files.f
	@status=0; \
	timeout $(FOURSTATE_SECONDS) $(call sim_run,$(FOURSTATE_BUILD)/files.f,fourstate_tb,tb/fourstate,,\
	  $(FOURSTATE_DEFINES),$(FOURSTATE_BUILD)/simulation.log) || status=$$?; \
	grep 'fourstate_tb:' $(FOURSTATE_BUILD)/simulation.log | head -n 30 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^fourstate_tb: PASS$$' $(FOURSTATE_BUILD)/simulation.log; then \
	  tail -n 5 $(FOURSTATE_BUILD)/simulation.log; \
	  echo "FAIL: vmem four-state reset simulation (exit $$status)"; exit 1; \
	fi; \
	echo "PASS: vmem four-state reset simulation"
