# ============================================================================
# flow_top.mk : slice views that the top needs before the slice routes
# ============================================================================

# The top takes the slice as it stands in the slice's latest placement. Its
# views are written from that database without running the slice's flow,
# so that the top never starts a slice run of its own.
SLICE_PLACED      ?= $(BUILD)/vmem_slice/place/vmem_slice.odb
SLICE_PLACE_VIEWS := $(BUILD)/vmem_slice/abstract_place

.PRECIOUS: $(SLICE_PLACE_VIEWS)/%.sum

$(SLICE_PLACE_VIEWS)/%.sum: FORCE | $(BUILD)/vmem_slice/abstract/sdc/func.sdc
	@test -f $(SLICE_PLACED) || { echo "no placed slice in $(SLICE_PLACED): make place-vmem_slice"; exit 1; }
	@scripts/stamp.sh $@ -s "$(TOOL_VERSIONS)" $(SLICE_PLACED) flow/vmem/abstract_place.tcl \
	  $(FLOW_COMMON) $(SETTINGS_vmem_slice) $(call sdc_files,vmem_slice)

$(SLICE_PLACE_VIEWS)/vmem_slice_%.lib: $(SLICE_PLACE_VIEWS)/%.sum
	@echo "placed views of vmem_slice at $*"
	@$(call flow_env,vmem_slice) FLOW_CORNER=$* FLOW_PLACED=$(SLICE_PLACED) \
	  FLOW_SDC=$(BUILD)/vmem_slice/abstract/sdc/func.sdc \
	  $(call pnr_run,flow/vmem/abstract_place.tcl,$(SLICE_PLACE_VIEWS)/$*.log)
	@test -f $@

$(SLICE_PLACE_VIEWS)/vmem_slice.lef: $(SLICE_PLACE_VIEWS)/vmem_slice_SS.lib ;

# The top's synthesis, floorplan and placement read these views
$(BUILD)/vmem/synth/vmem.v: $(SLICE_PLACE_VIEWS)/vmem_slice_SS.lib
$(BUILD)/vmem/floorplan/vmem.odb: $(SLICE_PLACE_VIEWS)/vmem_slice.lef $(SLICE_PLACE_VIEWS)/vmem_slice_SS.lib
$(BUILD)/vmem/place/vmem.odb: $(SLICE_PLACE_VIEWS)/vmem_slice_SS.lib

.PHONY: views-vmem_slice-place
views-vmem_slice-place: $(foreach corner,$(CORNERS),$(SLICE_PLACE_VIEWS)/vmem_slice_$(corner).lib)  ## slice LEF and Liberty from its placement, for the top
