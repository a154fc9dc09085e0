# ============================================================================
# eqcheck.mk : equivalence of each level's last netlist with the RTL
# ============================================================================

EQCHECK_BUDGET ?= 1800

# Macro models give the pins of the black boxes
EQCHECK_MODELS := $(sort $(wildcard rtl/macros/*.sv))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

EQCHECK_CLOCKS_vmem_slice := clk
EQCHECK_CLOCKS_vmem       := clk hclk

# The top's RTL ties each slice's chain inputs low, and layout joins them to
# the chains. The candidate's copy ties them low again, which is sound
# because the slice's own proof holds scan_en low and reads no scan_in.
EQCHECK_TIES_vmem         := vmem_slice.scan_in=2

# eqcheck_run LEVEL[,BUILD]: a revision of the level gives its own build folder
eqcheck_run = $(call flow_env,$(1)) $(if $(2),FLOW_BUILD=$(2)) EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_$(1))" \
              EQCHECK_TIES="$(EQCHECK_TIES_$(1))" EQCHECK_MODELS="$(EQCHECK_MODELS)" \
              EQCHECK_BUDGET=$(EQCHECK_BUDGET) tools/eqcheck.sh

# Name used outside tools/
equivalence_run = $(call eqcheck_run,$(1),$(2))

# ----------------------------------------------------------------------------
# Changed modules against the release
# ----------------------------------------------------------------------------

EQCHECK_CLOCKS_vmem_request_stage := clk

# eqcheck_rtl_run MODULE,LEVEL,COMMIT: the level gives libraries, scan
# enable and the clock's period
eqcheck_rtl_run = $(call flow_env,$(2)) FLOW_BUILD=$(BUILD)/rtl_equivalence/$(1) RTL_MODULE=$(1) \
                  RTL_RELEASE=$(3) EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_$(1))" EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
                  tools/eqcheck_rtl.sh

# Name used outside tools/
equivalence_rtl_run = $(call eqcheck_rtl_run,$(1),$(2),$(3))
