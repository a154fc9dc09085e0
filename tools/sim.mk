# ============================================================================
# sim.mk : simulator command lines of the scan and reset benches
# ============================================================================

ifndef SIM_TOOLS_LOADED
SIM_TOOLS_LOADED := 1

SIMULATOR   := poppy
SIM_THREADS ?= 1

# Four states throughout; every variable starts unknown. Cell models from
# Liberty carry no time unit, so one is set where a file has none.
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# sim_run FILE_LIST TOP INCLUDE_DIR PLUSARGS DEFINES LOG
sim_run = $(SIMULATOR) sim $(SIM_OPTIONS) -f $(1) --top $(2) -I $(3) \
          $(foreach define,$(5),+define+$(define)) $(4) > $(6) 2>&1

endif
