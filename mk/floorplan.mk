# ============================================================================
# floorplan.mk : placed design against floorplan and scan targets
# ============================================================================

.PHONY: check-floorplan-vmem_slice check-floorplan-vmem

define floorplan_check_rules
check-floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).def $(BUILD)/$(1)/place/$(1).def  ## floorplan and scan targets of $(1)
	@for stage in floorplan place; do \
	  echo "floorplan check of $(1) at $$$$stage"; \
	  FLOW_LEVEL=$(1) FLOW_SETTINGS=$$(SETTINGS_$(1)) FLOW_BUILD=$(BUILD)/$(1) \
	  FLOW_HOOKS=$$(TOOL_HOOKS) PLATFORM_DIR=$$(PLATFORM_DIR) CHECK_STAGE=$$$$stage \
	  CHECK_DEF=$(BUILD)/$(1)/$$$$stage/$(1).def \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|OPEN|check_floorplan|Error)' || exit 1; \
	done
endef

$(foreach level,vmem_slice vmem,$(eval $(call floorplan_check_rules,$(level))))

# Small layout pictures for the README, written by this target
.PHONY: pictures
pictures: $(BUILD)/vmem_slice/final/vmem_slice.def $(BUILD)/vmem/final/vmem.def  ## README pictures of both final levels
	@mkdir -p doc/images
	@FLOW_SETTINGS=$(SETTINGS_vmem_slice) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_RESOLUTION=0.25 \
	  FLOW_DEF=$(BUILD)/vmem_slice/final/vmem_slice.def FLOW_IMAGE=doc/images/vmem_slice_final.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/picture.tcl > /dev/null 2>&1
	@FLOW_SETTINGS=$(SETTINGS_vmem) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_RESOLUTION=0.8 FLOW_BUILD=$(BUILD)/vmem \
	  FLOW_DEF=$(BUILD)/vmem/final/vmem.def FLOW_IMAGE=doc/images/vmem_final.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/picture.tcl > /dev/null 2>&1
	@ls -l doc/images
