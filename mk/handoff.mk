# ============================================================================
# handoff.mk : hand-off views of both levels of a revision
# ============================================================================

.PHONY: handoff check-handoff

REVISION        ?= base
HANDOFF         := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK    := $(BUILD)/handoff/work/$(REVISION)
HANDOFF_LEVELS  := vmem_slice vmem
HANDOFF_CORNERS := SS TT FF

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------

# Final stage folder and constraint folder of each level. Every revision
# places the base slice. A revision's top comes from build/vmem_REVISION
# and constraints/vmem_REVISION.
HANDOFF_FINAL_vmem_slice ?= $(BUILD)/vmem_slice/final
HANDOFF_SDC_vmem_slice   ?= constraints/vmem_slice
ifeq ($(REVISION),base)
HANDOFF_FINAL_vmem ?= $(BUILD)/vmem/final
HANDOFF_SDC_vmem   ?= constraints/vmem
else
HANDOFF_FINAL_vmem ?= $(BUILD)/vmem_$(REVISION)/final
HANDOFF_SDC_vmem   ?= constraints/vmem_$(REVISION)
endif

# A revision's mode files may source the base top's common file, so the
# constraints of a level are its folder's files and all that they source
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval HANDOFF_SDC_FILES_$(level) := $(shell scripts/sdc_copy.sh --list $(HANDOFF_SDC_$(level)) 2>/dev/null)))

# ----------------------------------------------------------------------------
# Abstract views of the top
# ----------------------------------------------------------------------------

# The top's LEF, Liberty and typical SPEF come from the slice's abstract
# script and rules, run as a level of their own. The abstract script loads
# the eco stage of its folder, so that folder's eco database is a link to
# the revision's final one. Its copy of the constraints without drivers
# also takes the files that they source from other folders, each at its
# own relative place.
HANDOFF_TOP             := $(HANDOFF_WORK)/vmem
LEVEL_DIR_vmem_handoff  := $(HANDOFF_TOP)
LEVEL_STEM_vmem_handoff := vmem
SETTINGS_vmem_handoff   := $(SETTINGS_vmem)
SDC_vmem_handoff        := $(HANDOFF_SDC_vmem)/func.sdc
SDC_FILES_vmem_handoff  := $(HANDOFF_SDC_FILES_vmem)
NETLIST_vmem_handoff    := $(HANDOFF_FINAL_vmem)/vmem.v

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_rules,vmem_handoff,abstract,$(corner))))

$(HANDOFF_TOP)/abstract/sdc/func.sdc: $(HANDOFF_SDC_FILES_vmem) scripts/sdc_copy.sh
	@rm -rf $(@D)
	@scripts/sdc_copy.sh --no-drivers $(HANDOFF_SDC_vmem) $(@D)

# The final stage writes its database together with its DEF
$(HANDOFF_TOP)/eco/vmem.odb: $(HANDOFF_FINAL_vmem)/vmem.def
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(HANDOFF_FINAL_vmem))/vmem.odb $@

# Each corner reads the slice's view of that corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/abstract/$(corner).done): $(SLICE_DONE) $(SLICE_VIEWS)/TT.done
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/abstract/$(corner).done): export SLICE_VIEWS := $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# Abstract folder of each level
handoff_views_vmem_slice := $(SLICE_VIEWS)
handoff_views_vmem       := $(HANDOFF_TOP)/abstract

# SPEF of a corner: the final stage extracts SS and FF, the abstract
# stage TT
handoff_spef = $(if $(filter TT,$(2)),$(handoff_views_$(1))/TT,$(HANDOFF_FINAL_$(1))/$(2))

# handoff_rules LEVEL
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FINAL_$(1))/$(1).gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FINAL_$(1))/$(1).def
	@mkdir -p $$(@D)
	@cp $(HANDOFF_FINAL_$(1))/$(1).v $$@

$(HANDOFF)/$(1)/$(1).lef: $(handoff_views_$(1))/SS.done
	@mkdir -p $$(@D)
	@cp $(handoff_views_$(1))/$(1).lef $$@

# The committed constraints as read, in a folder named as theirs
$(HANDOFF)/$(1)/sdc/$(notdir $(HANDOFF_SDC_$(1)))/func.sdc: $(HANDOFF_SDC_FILES_$(1)) scripts/sdc_copy.sh
	@rm -rf $(HANDOFF)/$(1)/sdc
	@scripts/sdc_copy.sh $(HANDOFF_SDC_$(1)) $$(@D)

# Pins in the order of the RTL's module header
$(HANDOFF)/$(1)/$(1)_pins.tsv: $(HANDOFF_FINAL_$(1))/$(1).def scripts/pin_table.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@PIN_DB=$(HANDOFF_FINAL_$(1))/$(1).odb PIN_TOP=$(1) PIN_RTL="$(RTL_FILES)" PIN_TABLE=$$@ \
	  $(call pnr_run,scripts/pin_table.tcl,$(HANDOFF_WORK)/$(1)_pins.log) \
	  || { echo "pin table of $(1) failed, see $(HANDOFF_WORK)/$(1)_pins.log"; rm -f $$@; exit 1; }

# Clock arrival that the port budgets count from, at each corner of the
# final stage
$(HANDOFF)/$(1)/$(1)_clocks.tsv: $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/clocks/$(1)_$(corner).tsv)
	@head -1 $$< > $$@
	@for file in $$^; do tail -n +2 $$$$file; done >> $$@

# Chain order as the scan stitching wrote it; a revision keeps the base's
# chains, since no ECO stitches anew
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(BUILD)/$(1)/place/$(1).odb
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/place/scan_chains.txt $$@

handoff_files_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/sdc/$(notdir $(HANDOFF_SDC_$(1)))/func.sdc $(HANDOFF)/$(1)/$(1)_pins.tsv \
  $(HANDOFF)/$(1)/$(1)_clocks.tsv $(HANDOFF)/$(1)/$(1)_scan_chains.txt
endef

# handoff_corner_rules LEVEL,CORNER
define handoff_corner_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(handoff_views_$(1))/$(2).done
	@mkdir -p $$(@D)
	@cp $(handoff_views_$(1))/$(1)_$(2).lib $$@

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(call handoff_spef,$(1),$(2)).done
	@mkdir -p $$(@D)
	@cp $(call handoff_spef,$(1),$(2)).spef $$@
endef

# handoff_clock_rules LEVEL,CORNER
define handoff_clock_rules
$(HANDOFF_WORK)/clocks/$(1)_$(2).tsv: $(HANDOFF_FINAL_$(1))/$(2).done scripts/clock_table.tcl
	@mkdir -p $$(@D)
	@$(call flow_env,$(1)) FLOW_SDC=$(HANDOFF_SDC_$(1))/func.sdc FLOW_CORNER=$(2) SLICE_VIEWS=$(SLICE_VIEWS) \
	  CLOCK_DB=$(HANDOFF_FINAL_$(1))/$(1).odb CLOCK_SPEF=$(HANDOFF_FINAL_$(1))/$(2).spef CLOCK_TABLE=$$@ \
	  $(call pnr_run,scripts/clock_table.tcl,$$(@D)/$(1)_$(2).log) \
	  || { echo "clock table of $(1) at $(2) failed, see $$(@D)/$(1)_$(2).log"; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_corner_rules,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_clock_rules,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The check reads only the hand-off folder, so that it can be pointed at
# any copy of one with REVISION
handoff_check_args = --key handoff/$(REVISION)/$(1) --level $(1) --netlist $(HANDOFF)/$(1)/$(1).v \
  --lef $(HANDOFF)/$(1)/$(1).lef --gds $(HANDOFF)/$(1)/$(1).gds --pins $(HANDOFF)/$(1)/$(1)_pins.tsv \
  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  --spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  --rows $(HANDOFF_WORK)/check/$(1).tsv $(handoff_arcs_$(1))

# The top's outputs that a reset synchronizer gates carry an arc from
# their reset in each Liberty model
handoff_arcs_vmem := --arc 'rst_n=ld*_valid' 'rst_n=req*_ready' 'hresetn=hreadyout' 'hresetn=hresp'

check-handoff: ## hand-off views of REVISION held to one another at each level
	@mkdir -p $(HANDOFF_WORK)/check
	@rm -f $(HANDOFF_WORK)/check/*.tsv
	@$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/check_handoff.py $(call handoff_check_args,$(level)) || true;)
	@$(call own_table,hand-off views,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/check/$(level).tsv))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(handoff_files_$(level)))
handoff: ## GDS, LEF, Liberty, netlist, SPEF, SDC and pins of both levels of REVISION (base, late), then their check
	@$(MAKE) --no-print-directory check-handoff
