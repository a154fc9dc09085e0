# ============================================================================
# scan.mk : scan shift and capture simulation of each level's netlist
# ============================================================================

SIM_TOOLS ?= tools/sim.mk
include $(SIM_TOOLS)

.PHONY: scan-shift-vmem_slice scan-shift-vmem
scan-shift-vmem_slice:  ## shift every scan chain of the slice's final netlist
scan-shift-vmem:        ## shift every scan chain of the top's netlist, slices as their netlist

VERIF_BUILD  ?= $(BUILD)/verif
SCAN_SECONDS ?= 1800

# Netlists under test; the top's slices are simulated as the slice netlist
SCAN_NETLIST_vmem_slice ?= $(BUILD)/vmem_slice/final/vmem_slice.v
SCAN_NETLIST_vmem       ?= $(BUILD)/vmem/final/vmem.v
SCAN_BLOCKS_vmem_slice  :=
SCAN_BLOCKS_vmem        ?= $(SCAN_NETLIST_vmem_slice)

# Planned chains, and flops that stay off them (the 9 asynchronous-reset
# flops of the top's reset structure)
SCAN_CHAINS_vmem_slice := 2
SCAN_CHAINS_vmem       := 11
SCAN_PLAIN             := {"vmem_slice": 0, "vmem": 9}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models of every threshold flavour, read from the typical
# Liberty. Cells without a readable function (the clock gates) are left out
# and modelled in tb/scan/clock_gates.v.
CELL_LIBERTY := $(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*))
CELL_MODELS  := $(VERIF_BUILD)/cells/cells.v

$(CELL_MODELS):
	@test -n "$(CELL_LIBERTY)" || { echo "no Liberty in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log \
	  -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_redef -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	@mv $@.tmp $@

SCAN_MODELS = $(CELL_MODELS) tb/scan/clock_gates.v $(sort $(wildcard rtl/macros/*.sv))

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# The netlist is traced first, which gives each chain's flop count and
# inversion and writes the stimulus. The simulation shifts it through every
# chain, and the check compares the shift length with the trace.
define scan_shift_rules
scan-shift-$(1): $(CELL_MODELS)
	@for netlist in $$(SCAN_NETLIST_$(1)) $$(SCAN_BLOCKS_$(1)); do \
	  test -f $$$$netlist || { echo "no netlist $$$$netlist"; echo "FAIL: $(1) not simulated"; exit 1; }; \
	done
	@rm -rf $(VERIF_BUILD)/scan/$(1) && mkdir -p $(VERIF_BUILD)/scan/$(1)
	@python3 scripts/scan/scan_shift.py prepare --level $(1) --netlist $$(SCAN_NETLIST_$(1)) \
	  $$(foreach block,$$(SCAN_BLOCKS_$(1)),--block $$(block)) --models $$(SCAN_MODELS) \
	  --chains $(SCAN_CHAINS_$(1)) --out $(VERIF_BUILD)/scan/$(1) \
	  || { echo "FAIL: $(1) netlist not read"; exit 1; }
	@printf '%s\n' $$(SCAN_MODELS) $(VERIF_BUILD)/scan/$(1)/physical_cells.v \
	  $$(SCAN_BLOCKS_$(1)) $$(SCAN_NETLIST_$(1)) tb/scan/scan_shift_tb.sv > $(VERIF_BUILD)/scan/$(1)/files.f
	@timeout $(SCAN_SECONDS) $$(call sim_run,$(VERIF_BUILD)/scan/$(1)/files.f,scan_shift_tb,$(VERIF_BUILD)/scan/$(1),\
	  +stimulus=$(VERIF_BUILD)/scan/$(1)/stimulus.mem +response=$(VERIF_BUILD)/scan/$(1)/response.txt,,\
	  $(VERIF_BUILD)/scan/$(1)/simulation.log) \
	  || { tail -n 20 $(VERIF_BUILD)/scan/$(1)/simulation.log; echo "FAIL: $(1) simulation failed"; exit 1; }
	@python3 scripts/scan/scan_shift.py check --out $(VERIF_BUILD)/scan/$(1) \
	  --response $(VERIF_BUILD)/scan/$(1)/response.txt --plain-allowed '$(SCAN_PLAIN)' \
	  | tee $(VERIF_BUILD)/scan/$(1)/result.txt
endef

$(foreach level,vmem_slice vmem,$(eval $(call scan_shift_rules,$(level))))

# ----------------------------------------------------------------------------
# Load, capture and unload
# ----------------------------------------------------------------------------

.PHONY: scan-capture-vmem_slice scan-capture-vmem
scan-capture-vmem_slice:  ## load, capture and unload the slice's netlist by its chain order file
scan-capture-vmem:        ## load, capture and unload the top's netlist by its chain order files

# Chain order files of the flow's scan stitching; the top's names the
# slice's chains, which the slice's file expands
SCAN_ORDER_vmem_slice ?= $(BUILD)/vmem_slice/place/scan_chains.txt
SCAN_ORDER_vmem       ?= $(BUILD)/vmem/place/scan_chains.txt
SCAN_BLOCK_ORDERS_vmem_slice :=
SCAN_BLOCK_ORDERS_vmem       ?= $(SCAN_ORDER_vmem_slice)

# Both clocks of the top come from one source, and the resets stay released
SCAN_CLOCKS_vmem_slice := clk
SCAN_CLOCKS_vmem       := clk hclk
SCAN_HOLDS_vmem_slice  := rst=0
SCAN_HOLDS_vmem        := rst_n=1 hresetn=1

# The order file is checked against the netlist's flops first. The bench
# then loads, captures and unloads, and reads the nets on each flop's pins
# to check that every bit lands where the order file puts it.
define scan_capture_rules
scan-capture-$(1): $(CELL_MODELS)
	@for file in $$(SCAN_NETLIST_$(1)) $$(SCAN_BLOCKS_$(1)) $$(SCAN_ORDER_$(1)) $$(SCAN_BLOCK_ORDERS_$(1)); do \
	  test -f $$$$file || { echo "no file $$$$file"; echo "FAIL: $(1) not simulated"; exit 1; }; \
	done
	@rm -rf $(VERIF_BUILD)/capture/$(1) && mkdir -p $(VERIF_BUILD)/capture/$(1)
	@python3 scripts/scan/scan_capture.py prepare --netlist $$(SCAN_NETLIST_$(1)) --order $$(SCAN_ORDER_$(1)) \
	  $$(foreach block,$$(SCAN_BLOCKS_$(1)),--block $$(block)) \
	  $$(foreach order,$$(SCAN_BLOCK_ORDERS_$(1)),--block-order $$(order)) \
	  --models $$(SCAN_MODELS) --chains $(SCAN_CHAINS_$(1)) $(foreach clock,$(SCAN_CLOCKS_$(1)),--clock $(clock)) \
	  $(foreach hold,$(SCAN_HOLDS_$(1)),--hold $(hold)) --out $(VERIF_BUILD)/capture/$(1) \
	  || { echo "FAIL: $(1) chain order file and netlist disagree"; exit 1; }
	@printf '%s\n' $$(SCAN_MODELS) $(VERIF_BUILD)/capture/$(1)/physical_cells.v \
	  $$(SCAN_BLOCKS_$(1)) $$(SCAN_NETLIST_$(1)) tb/scan/scan_capture_tb.sv > $(VERIF_BUILD)/capture/$(1)/files.f
	@timeout $(SCAN_SECONDS) $$(call sim_run,$(VERIF_BUILD)/capture/$(1)/files.f,scan_capture_tb,$(VERIF_BUILD)/capture/$(1),,,\
	  $(VERIF_BUILD)/capture/$(1)/simulation.log) \
	  || { tail -n 20 $(VERIF_BUILD)/capture/$(1)/simulation.log; echo "FAIL: $(1) simulation failed"; exit 1; }
	@python3 scripts/scan/scan_capture.py check --out $(VERIF_BUILD)/capture/$(1) \
	  --log $(VERIF_BUILD)/capture/$(1)/simulation.log | tee $(VERIF_BUILD)/capture/$(1)/result.txt
endef

$(foreach level,vmem_slice vmem,$(eval $(call scan_capture_rules,$(level))))
