# ============================================================================
# flow_top.mk : slice views and final layout of the top
# ============================================================================

# The top takes the routed slice through the LEF and the per-corner Liberty
# of the slice's abstract stage. Each corner's view comes from a session of
# its own, timed without driving cells.
SLICE_VIEWS := $(BUILD)/vmem_slice/abstract
SLICE_DONE  := $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/$(corner).done)
SLICE_GDS   := $(BUILD)/vmem_slice/final/vmem_slice.gds

# Sign-off also times the top at the typical corner, which the layout
# stages never load
$(eval $(call corner_rules,vmem_slice,abstract,TT))

# Every top stage that reads the views waits for them
$(BUILD)/vmem/synth/vmem.v: $(SLICE_VIEWS)/SS.done
$(foreach stage,$(STAGES),$(BUILD)/vmem/$(stage)/vmem.odb): $(SLICE_DONE)
$(foreach corner,$(CORNERS),$(BUILD)/vmem/final/$(corner).done): $(SLICE_DONE)

# The top's layout takes the slice's in place of its abstract
$(BUILD)/vmem/final/vmem.gds: $(BUILD)/vmem/final/vmem.def $(SLICE_DONE) $(SLICE_GDS) scripts/def2gds.py
	@$(KLAYOUT) -zz -r scripts/def2gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$< -rd lefs="$(KIT_LEFS) $(SLICE_VIEWS)/vmem_slice.lef" -rd gds="$(KIT_GDS) $(SLICE_GDS)" \
	  -rd top=vmem -rd out=$@ > $(basename $@).gds.log 2>&1

.PHONY: views-vmem_slice
views-vmem_slice: $(SLICE_DONE) $(SLICE_VIEWS)/TT.done  ## slice LEF and Liberty per corner, for the top
