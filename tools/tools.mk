# ============================================================================
# tools.mk : synthesis and layout tools and their command lines
# ============================================================================

SYNTH        := gatesyn
PNR          := laypnr
SYNTH_SCRIPT := tools/synth.tcl
TOOL_HOOKS   := tools/hooks

# Version lines go into every stage's stamp, so a new release rebuilds
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(PNR) --version 2>/dev/null | head -1)

# synth_run LOG
# An SDC line that synthesis can't run is only a warning (SDC-002), after
# which it works to what it read. The step fails on one, so that a netlist
# never comes from constraints that were read in part.
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 && \
            { ! grep -q 'SDC-002' $(1) || { grep 'SDC-002' $(1); echo "synthesis: constraints read in part"; exit 1; }; }

# pnr_run SCRIPT LOG
pnr_run = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
include tools/eqcheck.mk
