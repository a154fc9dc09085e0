# ============================================================================
# flow.mk : synthesis and layout stages of each level
# ============================================================================

include tools/tools.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: FORCE

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEWER       ?= openroad
RTL_FILES    := rtl/vmem_pkg.sv $(filter-out rtl/vmem_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON  := flow/common.tcl flow/asap7.tcl

# Settings, constraints and netlist of each level; all can be pointed elsewhere
SETTINGS_vmem_slice ?= flow/vmem_slice/settings.tcl
SETTINGS_vmem       ?= flow/vmem/settings.tcl
SDC_vmem_slice     ?= constraints/vmem_slice/func.sdc
SDC_vmem           ?= constraints/vmem/func.sdc
NETLIST_vmem_slice ?= $(BUILD)/vmem_slice/synth/vmem_slice.v
NETLIST_vmem       ?= $(BUILD)/vmem/synth/vmem.v

# Every constraint file of a level counts, as the mode files source others.
# A level whose files source some from another folder lists them all.
sdc_files = $(or $(SDC_FILES_$(1)),$(wildcard $(dir $(SDC_$(1)))*.sdc))

# Synthesis and the stages up to the eco may work to tighter constraints
# than sign-off's. The top's take the late change's port budgets, so that
# its base layout leaves the late revision's ECO only the moved pins to
# mend. The final stage and the abstracts time the sign-off constraints.
IMPL_SDC_vmem_slice ?= $(SDC_vmem_slice)
IMPL_SDC_vmem       ?= constraints/vmem_late/func.sdc
impl_sdc_files = $(call sdc_files,$(1)) \
                 $(filter-out $(call sdc_files,$(1)),$(wildcard $(dir $(IMPL_SDC_$(1)))*.sdc))

# Folder and file name of a level. A second level may take the layout of a
# first in a folder of its own, under the first one's name.
level_dir  = $(or $(LEVEL_DIR_$(1)),$(BUILD)/$(1))
level_stem = $(or $(LEVEL_STEM_$(1)),$(1))

# Stage order
STAGES          := floorplan macros pdn pins scan place cts route eco
input_floorplan  = $(NETLIST_$(1))
input_macros     = $(BUILD)/$(1)/floorplan/$(1).odb
input_pdn        = $(BUILD)/$(1)/macros/$(1).odb
input_pins       = $(BUILD)/$(1)/pdn/$(1).odb
input_scan       = $(BUILD)/$(1)/pins/$(1).odb
input_place      = $(BUILD)/$(1)/scan/$(1).odb
input_cts        = $(BUILD)/$(1)/place/$(1).odb
input_route      = $(BUILD)/$(1)/cts/$(1).odb
input_eco        = $(BUILD)/$(1)/route/$(1).odb
script_scan      = flow/scan_swap.tcl
script_place     = flow/place.tcl flow/scan_stitch.tcl

# Scripts that a stage runs besides its own, at every level
extra_eco        = scripts/extract_spef.tcl flow/trim.tcl
extra_final      = scripts/extract_spef.tcl

# A level may replace a stage's script with flow/LEVEL/STAGE.tcl
stage_script = $(or $(wildcard flow/$(2)/$(1).tcl),$(script_$(1)),flow/$(1).tcl)
stage_hook   = $(wildcard $(TOOL_HOOKS)/$(1).tcl)

# Environment of every step of level $(1)
flow_env = FLOW_LEVEL=$(call level_stem,$(1)) FLOW_BUILD=$(call level_dir,$(1)) FLOW_SETTINGS=$(SETTINGS_$(1)) \
           FLOW_SDC=$(SDC_$(1)) FLOW_NETLIST=$(NETLIST_$(1)) FLOW_HOOKS=$(TOOL_HOOKS) \
           FLOW_RTL="$(RTL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# Each step has a stamp of its inputs' content. The stamp changes only when
# that content does, and the step's result depends on the stamp alone.
# Inputs are order-only, so that they are brought up to date first.
define synth_rules
$(BUILD)/$(1)/synth/inputs.sum: FORCE
	@scripts/stamp.sh $$@ -s "$(TOOL_VERSIONS)" $(RTL_FILES) $(SYNTH_SCRIPT) \
	  $(FLOW_COMMON) $(SETTINGS_$(1)) $(call impl_sdc_files,$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sum
	@echo "synthesis of $(1)"
	@$(call flow_env,$(1)) FLOW_SDC=$(IMPL_SDC_$(1)) $(call synth_run,$(BUILD)/$(1)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth/synth.log
endef

define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sum: FORCE | $(call input_$(2),$(1))
	@scripts/stamp.sh $$@ -s "$(TOOL_VERSIONS)" $(call input_$(2),$(1)) \
	  $(call stage_script,$(2),$(1)) $(extra_$(2)) $(call stage_hook,$(2)) $(FLOW_COMMON) \
	  $(SETTINGS_$(1)) $(call impl_sdc_files,$(1))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sum
	@echo "$(2) of $(1)"
	@$(call flow_env,$(1)) FLOW_SDC=$(IMPL_SDC_$(1)) $(call pnr_run,$(firstword $(call stage_script,$(2),$(1))),$(BUILD)/$(1)/$(2)/$(2).log)
	@grep -E '^(worst slack|tns|Design area|$(2):)' $(BUILD)/$(1)/$(2)/$(2).log || true

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/$(1).odb ;
endef

# Extraction and abstract views, one corner a session. The abstracts are
# timed with a copy of the constraints that has no driving cells.
CORNERS := SS FF

define corner_rules
$(call level_dir,$(1))/$(2)/$(3).sum: FORCE | $(call level_dir,$(1))/eco/$(call level_stem,$(1)).odb $(if $(filter abstract,$(2)),$(call level_dir,$(1))/abstract/sdc/func.sdc)
	@scripts/stamp.sh $$@ -s "$(TOOL_VERSIONS)" $(call level_dir,$(1))/eco/$(call level_stem,$(1)).odb flow/$(2).tcl \
	  $(extra_$(2)) $(call stage_hook,$(2)) $(FLOW_COMMON) $(SETTINGS_$(1)) $(call sdc_files,$(1))

$(call level_dir,$(1))/$(2)/$(3).done: $(call level_dir,$(1))/$(2)/$(3).sum
	@echo "$(2) of $(1) at $(3)"
	@$(call flow_env,$(1)) FLOW_CORNER=$(3) \
	  $(if $(filter abstract,$(2)),FLOW_SDC=$(call level_dir,$(1))/abstract/sdc/$(notdir $(SDC_$(1)))) \
	  $(call pnr_run,flow/$(2).tcl,$(call level_dir,$(1))/$(2)/$(3).log)
	@grep -E '^(worst slack|tns)' $(call level_dir,$(1))/$(2)/$(3).log || true
	@touch $$@
endef

define final_rules
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/$(firstword $(CORNERS)).done ;
endef

define abstract_sdc_rules
$(call level_dir,$(1))/abstract/sdc/func.sdc: $(call sdc_files,$(1))
	@mkdir -p $$(@D)
	@for file in $$^; do sed '/set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done
endef

LEVELS := vmem_slice vmem
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call abstract_sdc_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(foreach step,final abstract,\
  $(eval $(call corner_rules,$(level),$(step),$(corner))))))

# Layout of a finished level, merged with the cells' layouts
KLAYOUT  ?= klayout
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(filter-out %asap7_tech_1x_201209.lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef))
KIT_GDS  := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(BUILD)/%.gds: $(BUILD)/%.def scripts/def2gds.py
	@$(KLAYOUT) -zz -r scripts/def2gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$< -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	  -rd top=$(notdir $*) -rd out=$@ > $(basename $@).gds.log 2>&1

# Picture of a placed level
$(BUILD)/%/place.png: $(BUILD)/%/place/$$*.def flow/picture.tcl
	@$(call flow_env,$*) FLOW_DEF=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit flow/picture.tcl > $(BUILD)/$*/place/picture.log 2>&1

# ----------------------------------------------------------------------------
# Targets of the slice
# ----------------------------------------------------------------------------

.PHONY: synth-vmem_slice floorplan-vmem_slice macros-vmem_slice pdn-vmem_slice \
        pins-vmem_slice scan-vmem_slice place-vmem_slice cts-vmem_slice route-vmem_slice \
        eco-vmem_slice final-vmem_slice abstract-vmem_slice

synth-vmem_slice: $(BUILD)/vmem_slice/synth/vmem_slice.v                 ## synthesize the slice
floorplan-vmem_slice: $(BUILD)/vmem_slice/floorplan/vmem_slice.odb       ## slice die, rows and tracks
macros-vmem_slice: $(BUILD)/vmem_slice/macros/vmem_slice.odb             ## place the slice's macros
pdn-vmem_slice: $(BUILD)/vmem_slice/pdn/vmem_slice.odb                   ## slice taps and power grid
pins-vmem_slice: $(BUILD)/vmem_slice/pins/vmem_slice.odb                 ## slice pins on the spine edge
scan-vmem_slice: $(BUILD)/vmem_slice/scan/vmem_slice.odb                 ## swap the slice's flops to scan flops
place-vmem_slice: $(BUILD)/vmem_slice/place/vmem_slice.odb $(BUILD)/vmem_slice/place.png  ## place the slice
cts-vmem_slice: $(BUILD)/vmem_slice/cts/vmem_slice.odb                   ## slice clock tree and hold repair
route-vmem_slice: $(BUILD)/vmem_slice/route/vmem_slice.odb               ## route the slice
eco-vmem_slice: $(BUILD)/vmem_slice/eco/vmem_slice.odb                   ## slice timing repair on extracted wires
final-vmem_slice: $(BUILD)/vmem_slice/final/vmem_slice.gds $(foreach corner,$(CORNERS),$(BUILD)/vmem_slice/final/$(corner).done)  ## final slice: GDS, parasitics and timing per corner
abstract-vmem_slice: $(foreach corner,$(CORNERS),$(BUILD)/vmem_slice/abstract/$(corner).done)  ## slice LEF and Liberty per corner

# ----------------------------------------------------------------------------
# Targets of the top
# ----------------------------------------------------------------------------

.PHONY: synth-vmem floorplan-vmem macros-vmem pdn-vmem pins-vmem scan-vmem place-vmem \
        cts-vmem route-vmem eco-vmem final-vmem

synth-vmem: $(BUILD)/vmem/synth/vmem.v                             ## synthesize the top
floorplan-vmem: $(BUILD)/vmem/floorplan/vmem.odb                   ## top die, rows and tracks
macros-vmem: $(BUILD)/vmem/macros/vmem.odb                         ## place the slices in the top
pdn-vmem: $(BUILD)/vmem/pdn/vmem.odb                               ## top taps and power grid
pins-vmem: $(BUILD)/vmem/pins/vmem.odb                             ## top pins
scan-vmem: $(BUILD)/vmem/scan/vmem.odb                             ## swap the top's flops to scan flops
place-vmem: $(BUILD)/vmem/place/vmem.odb $(BUILD)/vmem/place.png   ## place the top
cts-vmem: $(BUILD)/vmem/cts/vmem.odb                               ## top clock tree and hold repair
route-vmem: $(BUILD)/vmem/route/vmem.odb                           ## route the top
eco-vmem: $(BUILD)/vmem/eco/vmem.odb                               ## top timing repair on extracted wires
final-vmem: $(BUILD)/vmem/final/vmem.gds $(foreach corner,$(CORNERS),$(BUILD)/vmem/final/$(corner).done)  ## final top: GDS, parasitics and timing per corner
