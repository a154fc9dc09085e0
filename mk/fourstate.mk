# ============================================================================
# fourstate.mk : four-state reset simulation of the RTL and the netlists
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

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------

.PHONY: fourstate-netlist-vmem_slice fourstate-netlist-vmem
fourstate-netlist-vmem_slice: ## four-state reset simulation of the slice's routed netlist
fourstate-netlist-vmem:       ## four-state reset simulation of the top's routed netlist, slices as theirs

# The top's slices run as the slice's netlist. Cells come from the kit's
# Liberty as the scan benches take them (mk/scan.mk), and the fill, tap and
# decoupling cells, which have no pins, get empty modules.
FOURSTATE_NETLIST_vmem_slice ?= $(BUILD)/vmem_slice/final/vmem_slice.v
FOURSTATE_NETLIST_vmem       ?= $(BUILD)/vmem/final/vmem.v
FOURSTATE_BLOCKS_vmem_slice  :=
FOURSTATE_BLOCKS_vmem        ?= $(FOURSTATE_NETLIST_vmem_slice)
FOURSTATE_BENCH_vmem_slice   := fourstate_slice_tb
FOURSTATE_BENCH_vmem         := fourstate_tb
FOURSTATE_CELLS              := $(VERIF_BUILD)/cells/cells.v
FOURSTATE_NETLIST_BUILD       = $(VERIF_BUILD)/fourstate_netlist

define fourstate_netlist_rules
fourstate-netlist-$(1): $(FOURSTATE_CELLS)
	@for netlist in $$(FOURSTATE_NETLIST_$(1)) $$(FOURSTATE_BLOCKS_$(1)); do \
	  test -f $$$$netlist || { echo "no netlist $$$$netlist"; echo "FAIL: $(1) not simulated"; exit 1; }; \
	done
	@rm -rf $(FOURSTATE_NETLIST_BUILD)/$(1) && mkdir -p $(FOURSTATE_NETLIST_BUILD)/$(1)
	@awk '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$$$$/ { print $$$$1 }' $$(FOURSTATE_NETLIST_$(1)) $$(FOURSTATE_BLOCKS_$(1)) \
	  | sort -u | awk '{ print "module " $$$$1 " ();\nendmodule" }' > $(FOURSTATE_NETLIST_BUILD)/$(1)/physical_cells.v
	@printf '%s\n' $(FOURSTATE_CELLS) tb/scan/clock_gates.v $(sort $(wildcard rtl/macros/*.sv)) \
	  $(FOURSTATE_NETLIST_BUILD)/$(1)/physical_cells.v $$(FOURSTATE_BLOCKS_$(1)) $$(FOURSTATE_NETLIST_$(1)) \
	  tb/fourstate/$(FOURSTATE_BENCH_$(1)).sv > $(FOURSTATE_NETLIST_BUILD)/$(1)/files.f
	@status=0; \
	timeout $(FOURSTATE_SECONDS) $$(call sim_run,$(FOURSTATE_NETLIST_BUILD)/$(1)/files.f,$(FOURSTATE_BENCH_$(1)),tb/fourstate,,\
	  $(FOURSTATE_DEFINES),$(FOURSTATE_NETLIST_BUILD)/$(1)/simulation.log) || status=$$$$?; \
	grep '$(FOURSTATE_BENCH_$(1)):' $(FOURSTATE_NETLIST_BUILD)/$(1)/simulation.log | head -n 30 || true; \
	if [ $$$$status -ne 0 ] || ! grep -q '^$(FOURSTATE_BENCH_$(1)): PASS$$$$' $(FOURSTATE_NETLIST_BUILD)/$(1)/simulation.log; then \
	  tail -n 5 $(FOURSTATE_NETLIST_BUILD)/$(1)/simulation.log; \
	  echo "FAIL: $(1) netlist four-state reset simulation (exit $$$$status)"; exit 1; \
	fi; \
	echo "PASS: $(1) netlist four-state reset simulation"
endef

$(foreach level,vmem_slice vmem,$(eval $(call fourstate_netlist_rules,$(level))))
