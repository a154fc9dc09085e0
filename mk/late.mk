# ============================================================================
# late.mk : late revision of the top, an ECO on the base's routed top
# ============================================================================

# The late revision starts from the base top's routed stage and never
# places or routes it anew. Its stages write build/vmem_late, and the base's
# targets and results stay as they are.
LATE_BUILD    := $(BUILD)/vmem_late
LATE_START    := $(BUILD)/vmem/eco/vmem.odb
LATE_SETTINGS := flow/vmem_late/settings.tcl
LATE_SDC      := constraints/vmem_late/func.sdc
LATE_SCRIPTS  := flow/vmem_late/port_groups.tcl
LATE_INPUTS   := $(FLOW_COMMON) $(SETTINGS_vmem) $(LATE_SETTINGS) $(LATE_SCRIPTS) \
                 $(wildcard constraints/vmem_late/*.sdc) $(wildcard constraints/vmem/*.sdc)

# The level stays vmem, the design's name, so that every stage and hook
# reads the top's settings and files
late_env = $(call flow_env,vmem) FLOW_BUILD=$(LATE_BUILD) FLOW_BASE=$(BUILD)/vmem \
           FLOW_SETTINGS=$(LATE_SETTINGS) FLOW_SDC=$(LATE_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# late_stage_rules STAGE,INPUT,SCRIPT,HOOKS
define late_stage_rules
$(LATE_BUILD)/$(1)/inputs.sum: FORCE | $(2)
	@scripts/stamp.sh $$@ -s "$(TOOL_VERSIONS)" $(2) $(3) $(4) $(LATE_INPUTS)

$(LATE_BUILD)/$(1)/vmem.odb: $(LATE_BUILD)/$(1)/inputs.sum $(SLICE_DONE)
	@echo "$(1) of vmem, late revision"
	@$(late_env) $(call pnr_run,$(3),$(LATE_BUILD)/$(1)/$(1).log)
	@grep -E '^(worst slack|tns|$(1):|before|size|buffer|after)' $(LATE_BUILD)/$(1)/$(1).log || true

$(LATE_BUILD)/$(1)/vmem.def: $(LATE_BUILD)/$(1)/vmem.odb ;
endef

$(eval $(call late_stage_rules,pins,$(LATE_START),flow/vmem_late/pins.tcl,$(call stage_hook,pins)))
$(eval $(call late_stage_rules,eco,$(LATE_BUILD)/pins/vmem.odb,flow/vmem_late/eco.tcl,\
  $(call stage_hook,eco) $(call stage_hook,late_eco) scripts/extract_spef.tcl))

# Final extraction and timing per corner, by the base's own final stage
define late_corner_rules
$(LATE_BUILD)/final/$(1).sum: FORCE | $(LATE_BUILD)/eco/vmem.odb
	@scripts/stamp.sh $$@ -s "$(TOOL_VERSIONS)" $(LATE_BUILD)/eco/vmem.odb flow/final.tcl \
	  scripts/extract_spef.tcl $(call stage_hook,final) $(LATE_INPUTS)

$(LATE_BUILD)/final/$(1).done: $(LATE_BUILD)/final/$(1).sum $(SLICE_DONE)
	@echo "final of vmem at $(1), late revision"
	@$(late_env) FLOW_CORNER=$(1) $(call pnr_run,flow/final.tcl,$(LATE_BUILD)/final/$(1).log)
	@grep -E '^(worst slack|tns)' $(LATE_BUILD)/final/$(1).log || true
	@touch $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call late_corner_rules,$(corner))))

$(LATE_BUILD)/final/vmem.def: $(LATE_BUILD)/final/$(firstword $(CORNERS)).done ;

# The layout takes the base slice's in place of its abstract
$(LATE_BUILD)/final/vmem.gds: $(LATE_BUILD)/final/vmem.def $(SLICE_DONE) $(SLICE_GDS) scripts/def2gds.py
	@$(KLAYOUT) -zz -r scripts/def2gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$< -rd lefs="$(KIT_LEFS) $(SLICE_VIEWS)/vmem_slice.lef" -rd gds="$(KIT_GDS) $(SLICE_GDS)" \
	  -rd top=vmem -rd out=$@ > $(basename $@).gds.log 2>&1

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# Sign-off of the late top reads design.json with the late flow's settings
# and constraints in place of the base's. The copy is made in the build
# folder, and made again whenever design.json changes, so that the two
# differ in nothing else.
LATE_DESIGN := $(LATE_BUILD)/design.json

$(LATE_DESIGN): design.json scripts/late_design.py mk/late.mk
	@mkdir -p $(@D)
	@$(PYTHON) scripts/late_design.py --design $< --config $(LATE_SETTINGS) --sdc $(LATE_SDC) --out $@

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# The base's final layout timed against the late budgets, and the distance
# from each load-data register of ports 4 to 7 to its planned pin
define late_margin_rules
$(LATE_BUILD)/margins/$(1).sum: FORCE | $(BUILD)/vmem/final/$(1).done $(LATE_BUILD)/pins/vmem.odb
	@scripts/stamp.sh $$@ -s "$(TOOL_VERSIONS)" $(BUILD)/vmem/final/vmem.odb $(BUILD)/vmem/final/$(1).spef \
	  $(LATE_BUILD)/pins/pins.txt flow/vmem_late/margins.tcl $(LATE_INPUTS)

$(LATE_BUILD)/margins/$(1).done: $(LATE_BUILD)/margins/$(1).sum $(SLICE_DONE)
	@$(late_env) FLOW_CORNER=$(1) $(call pnr_run,flow/vmem_late/margins.tcl,$(LATE_BUILD)/margins/$(1).log)
	@grep -E '^(base|margins)' $(LATE_BUILD)/margins/$(1).log
	@touch $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call late_margin_rules,$(corner))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The ECO's count of changed instances at each level against the base's
# routed database, in percent of that level's instances. The slice is
# placed as the base built it, so its count compares the slice's final
# layout with its own routed stage.
ECO_CHANGE_MAX := 3
late_count_pairs := vmem_slice $(BUILD)/vmem_slice/eco/vmem_slice.def $(BUILD)/vmem_slice/final/vmem_slice.def \
                    vmem $(BUILD)/vmem/eco/vmem.def $(LATE_BUILD)/final/vmem.def

count-vmem_late: ## instances that the late ECO added, resized or moved at each level, at most 3%
	@mkdir -p $(OWN_BUILD)/eco
	@rm -f $(OWN_BUILD)/eco/*.tsv
	@set -- $(late_count_pairs); while (($$# >= 3)); do \
	  $(PYTHON) scripts/eco_count.py --level $$1 --base $$2 --late $$3 --limit "$(ECO_CHANGE_MAX)" \
	    --rows $(OWN_BUILD)/eco/$$1.tsv > $(OWN_BUILD)/eco/$$1.changes || true; \
	  shift 3; \
	done
	@$(call own_table,ECO count,$(OWN_BUILD)/eco/vmem_slice.tsv $(OWN_BUILD)/eco/vmem.tsv)

# The gate takes the pending rows of vmem_late, not those of the level vmem
check-flow-vmem_late: ## macros, supplies, wiring, router DRC and slack of the late top's last stage
	@mkdir -p $(LATE_BUILD)/checks
	@$(late_env) FLOW_NAME=vmem_late FLOW_PENDING=$(FLOW_PENDING) \
	  openroad -no_init -no_splash -exit scripts/check_flow.tcl 2>&1 \
	  | tee $(LATE_BUILD)/checks/flow.log | grep -E '^(PASS|FAIL|OPEN|note|check_flow|Error|\[ERROR|[0-9]+ passed)'

# The base's script and limit, on the late top's final netlist
FINAL_NETLIST_vmem_late ?= $(LATE_BUILD)/final/vmem.v

slvt-share-vmem_late: ## SLVT share of the late top's final netlist
	@mkdir -p $(OWN_BUILD)/late
	@rm -f $(OWN_BUILD)/late/slvt.tsv
	@$(PYTHON) scripts/slvt_share.py --level vmem_late --netlist $(FINAL_NETLIST_vmem_late) \
	  --lef-dir $(PLATFORM_DIR)/lef --macros $(BLOCK_MASTERS) --limit $(SLVT_SHARE_MAX) \
	  --rows $(OWN_BUILD)/late/slvt.tsv || true
	@$(call own_table,SLVT share,$(OWN_BUILD)/late/slvt.tsv)

equivalence-vmem_late: ## prove the late top's final netlist equal to its RTL, slices as black boxes
	@$(call equivalence_run,vmem,$(LATE_BUILD))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: pins-vmem_late eco-vmem_late final-vmem_late design-vmem_late margins-vmem_late \
        count-vmem_late check-flow-vmem_late slvt-share-vmem_late equivalence-vmem_late signoff-late

pins-vmem_late: $(LATE_BUILD)/pins/vmem.odb                 ## late top: load-data ports 4 to 7 to the north edge
eco-vmem_late: $(LATE_BUILD)/eco/vmem.odb                   ## late top: repair of the late budgets
final-vmem_late: $(LATE_BUILD)/final/vmem.gds $(foreach corner,$(CORNERS),$(LATE_BUILD)/final/$(corner).done) $(LATE_DESIGN)  ## late top: GDS, parasitics and timing per corner, and its sign-off's design description
design-vmem_late: $(LATE_DESIGN)                            ## late top: design description of its sign-off, from design.json
margins-vmem_late: $(foreach corner,$(CORNERS),$(LATE_BUILD)/margins/$(corner).done) $(LATE_DESIGN)  ## base top timed with the late budgets, distances to the new pins

# Sign-off of the late top, after the base's slice has its own run
signoff-late: ## late top: layout, sign-off, ECO count, flow gate, SLVT share and equivalence
	$(MAKE) --no-print-directory final-vmem_slice views-vmem_slice final-vmem_late
	status=0; \
	$(SIGNOFF) run signoff/vmem_late.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/vmem_late || status=1; \
	for check in count-vmem_late check-flow-vmem_late slvt-share-vmem_late equivalence-vmem_late; do \
	  $(SUBMAKE) $$check || status=1; \
	done; \
	exit $$status
