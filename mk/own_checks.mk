# ============================================================================
# own_checks.mk : project checks beyond the sign-off command
# ============================================================================

.PHONY: own-checks flat-timing clock-skew clock-slew slvt-share ir-sum bench-figures

OWN_BUILD   ?= $(BUILD)/own
OWN_PENDING ?= signoff/pending
STA         ?= sta
PYTHON      ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final netlist and parasitics folder (CORNER.spef) of each level. For a
# sign-off run, point them at OUT/layout/final.v and OUT/parasitics. A
# folder of none times that level's own nets without wires, and fails.
FINAL_NETLIST_vmem_slice ?= $(BUILD)/vmem_slice/final/vmem_slice.v
FINAL_NETLIST_vmem       ?= $(BUILD)/vmem/final/vmem.v
PARASITICS_vmem_slice    ?= $(BUILD)/vmem_slice/final
PARASITICS_vmem          ?= $(BUILD)/vmem/final

# Sign-off reports of each level, and the one that ran the testbench
SIGNOFF_REPORT_vmem_slice ?= $(BUILD)/signoff/vmem_slice/report.json
SIGNOFF_REPORT_vmem       ?= $(BUILD)/signoff/vmem/report.json
BENCH_REPORT              ?= $(BUILD)/signoff/vmem.design/report.json

# ----------------------------------------------------------------------------
# Result tables
# ----------------------------------------------------------------------------

# Every check writes rows of key, check, level, corner, mode, figure, limit
# and result. A missing or unreadable file of rows is a failure, and a
# failed row whose key has a row in the pending list counts as open.
define OWN_TABLE_AWK
function add(key, check, level, corner, mode, figure, limit, result) {
  rows++
  cell[rows, 1] = check;  cell[rows, 2] = level;  cell[rows, 3] = corner
  cell[rows, 4] = mode;   cell[rows, 5] = figure; cell[rows, 6] = limit
  cell[rows, 7] = result; cell[rows, 8] = key
  if (result == "FAIL") failed++
}
BEGIN {
  FS = "\t"
  while ((getline line < pending) > 0) {
    if (line ~ /^[ \t]*(#|$$)/) continue
    split(line, word, /[ \t]+/)
    pattern = word[1]
    gsub(/\./, "\\.", pattern)
    gsub(/\*/, ".*", pattern)
    open_keys["^" pattern "$$"] = 1
  }
  count = split(files, list, " ")
  for (i = 1; i <= count; i++) {
    found = 0
    while ((status = (getline line < list[i])) > 0) {
      if (split(line, field, "\t") != 8 || field[8] !~ /^(PASS|FAIL|INFO)$$/) {
        add("-", title, "-", "-", "-", "unreadable row in " list[i], "-", "FAIL")
        continue
      }
      found++
      result = field[8]
      for (pattern in open_keys)
        if (result == "FAIL" && field[1] ~ pattern) result = "OPEN"
      add(field[1], field[2], field[3], field[4], field[5], field[6], field[7], result)
    }
    close(list[i])
    if (status < 0 || found == 0)
      add("-", title, "-", "-", "-", "no result in " list[i], "-", "FAIL")
  }
  split("check level corner mode figure limit result key", head, " ")
  for (column = 1; column <= 8; column++) width[column] = length(head[column])
  for (r = 1; r <= rows; r++)
    for (column = 1; column <= 8; column++)
      if (length(cell[r, column]) > width[column]) width[column] = length(cell[r, column])
  for (column = 1; column <= 8; column++) printf("%-" width[column] "s  ", head[column])
  printf "\n"
  for (r = 1; r <= rows; r++) {
    for (column = 1; column <= 8; column++) printf("%-" width[column] "s  ", cell[r, column])
    printf "\n"
  }
  printf "%s: %d rows, %d failed\n", title, rows, failed
  exit (failed > 0)
}
endef

# own_table TITLE,FILES
own_table = $(shell mkdir -p $(OWN_BUILD))$(file >$(OWN_BUILD)/table.awk,$(OWN_TABLE_AWK)) \
  awk -v title="$(1)" -v pending="$(OWN_PENDING)" -v files="$(strip $(2))" -f $(OWN_BUILD)/table.awk

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------

# One session for each mode and corner, on the top with every slice copy
# or, with FLAT_LEVEL=vmem_slice, on the slice alone. Timing, skew and
# clock slew are all read from the same session.
FLAT_LEVEL   ?= vmem
FLAT_SDC_DIR ?= constraints/$(FLAT_LEVEL)
FLAT_MODES   := func scan_shift
FLAT_DIR     = $(OWN_BUILD)/flat/$(FLAT_LEVEL)
flat_blocks  = $(if $(filter vmem,$(FLAT_LEVEL)),vmem_slice)
flat_levels  = $(FLAT_LEVEL) $(flat_blocks)
flat_spef    = $(if $(filter none,$(PARASITICS_$(1))),none,$(PARASITICS_$(1))/$(2).spef)
flat_files   = $(foreach level,$(flat_levels),$(FINAL_NETLIST_$(level)) \
                 $(filter-out none,$(call flat_spef,$(level),$(2)))) \
               $(wildcard $(FLAT_SDC_DIR)/*.sdc) $(SETTINGS_vmem_slice) flow/asap7.tcl \
               scripts/flat_timing.tcl scripts/clock_skew.tcl scripts/clock_slew.tcl
flat_measures = scripts/clock_skew.tcl scripts/clock_slew.tcl

# TT is timed where every level has typical parasitics, as sign-off's own
# extraction gives. Without them a row says that TT was left out.
flat_typical = $(if $(strip $(foreach level,$(flat_levels),\
                 $(if $(wildcard $(call flat_spef,$(level),TT)),,$(level)))),,TT)
FLAT_CORNERS = $(firstword $(CORNERS)) $(flat_typical) $(wordlist 2,$(words $(CORNERS)),$(CORNERS))
FLAT_TYPICAL_ROW = $(FLAT_DIR)/typical.tsv

# flat_session_rules MODE,CORNER
define flat_session_rules
$(FLAT_DIR)/$(1)/$(2)/inputs.sum: FORCE
	@scripts/stamp.sh $$@ -s "$(FLAT_LEVEL) $(1) $(2) $(FLAT_SDC_DIR) $(call flat_files,$(1),$(2)) \
	  $(foreach level,$(flat_levels),$(call flat_spef,$(level),$(2)))" $(call flat_files,$(1),$(2)) \
	  || { rm -f $$(@D)/*.tsv; exit 1; }

$(FLAT_DIR)/$(1)/$(2)/session.done: $(FLAT_DIR)/$(1)/$(2)/inputs.sum
	@rm -f $$(@D)/*.tsv $$@
	@echo "flat session of $(FLAT_LEVEL), $(1) at $(2)"
	@FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$(1).sdc FLAT_SETTINGS=$(SETTINGS_vmem_slice) \
	  FLAT_NETLISTS="$(foreach level,$(flat_levels),$(FINAL_NETLIST_$(level)))" \
	  FLAT_SPEF=$(call flat_spef,$(FLAT_LEVEL),$(2)) \
	  FLAT_BLOCKS="$(foreach block,$(flat_blocks),$(block) $(call flat_spef,$(block),$(2)))" \
	  FLAT_MEASURES="$(call flat_measures,$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $$(@D)/session.log 2>&1 || { echo "flat session failed, see $$(@D)/session.log"; exit 1; }
	@touch $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session_rules,$(mode),$(corner)))))

flat_sessions = $(foreach mode,$(1),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)/$(corner)))

# FLAT_JOBS sessions run side by side, each on FLAT_THREADS threads: the
# timer gains little from more threads, and six sessions one at a time on
# eight threads took two hours. A failed session leaves no rows, which its
# table reports.
FLAT_JOBS    ?= 3
FLAT_THREADS ?= 4
run_flat = $(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addsuffix /session.done,$(call flat_sessions,$(1))) || true; \
  mkdir -p $(FLAT_DIR); rm -f $(FLAT_TYPICAL_ROW); \
  $(if $(flat_typical),,printf 'flat/$(FLAT_LEVEL)/TT\tflat timing\t$(FLAT_LEVEL)\tTT\tall\t%s\t-\tINFO\n' \
    "not timed, no TT parasitics for every level" > $(FLAT_TYPICAL_ROW))
flat_tables = $(addsuffix /$(2),$(call flat_sessions,$(1))) $(if $(flat_typical),,$(FLAT_TYPICAL_ROW))

# Session details, from the files that the sessions left
show_files = for file in $(1); do if [ -f $$file ]; then cat $$file; fi; done

flat-timing: ## flat setup and hold across both levels, both modes, SS, TT and FF
	@$(call run_flat,$(FLAT_MODES))
	@$(call show_files,$(addsuffix /paths.txt,$(call flat_sessions,$(FLAT_MODES))))
	@$(call own_table,flat timing,$(call flat_tables,$(FLAT_MODES),timing.tsv))

clock-skew: ## clock arrival of every register group, each slice and the hierarchy, both modes
	@$(call run_flat,$(FLAT_MODES))
	@$(call show_files,$(addsuffix /skew.txt,$(call flat_sessions,$(FLAT_MODES))))
	@$(call own_table,clock skew,$(call flat_tables,$(FLAT_MODES),skew.tsv))

clock-slew: ## clock-path slew against the SDC's limits, both modes, SS, TT and FF
	@$(call run_flat,$(FLAT_MODES))
	@$(call own_table,clock slew,$(call flat_tables,$(FLAT_MODES),slew.tsv))

# ----------------------------------------------------------------------------
# Reports of both levels
# ----------------------------------------------------------------------------

# SLVT cells in percent of each level's standard cells, and the masters
# that count as none
SLVT_SHARE_MAX := 32
BLOCK_MASTERS  := fakeram_256x64 fakeregfile_64x64 vmem_slice

slvt-share: ## SLVT share of each level's final netlist
	@mkdir -p $(OWN_BUILD)/slvt
	@rm -f $(OWN_BUILD)/slvt/*.tsv
	@$(foreach level,vmem_slice vmem,$(PYTHON) scripts/slvt_share.py --level $(level) \
	  --netlist $(FINAL_NETLIST_$(level)) --lef-dir $(PLATFORM_DIR)/lef --macros $(BLOCK_MASTERS) \
	  --limit $(SLVT_SHARE_MAX) --rows $(OWN_BUILD)/slvt/$(level).tsv || true;)
	@$(call own_table,SLVT share,$(OWN_BUILD)/slvt/vmem_slice.tsv $(OWN_BUILD)/slvt/vmem.tsv)

ir-sum: ## static IR drop of both levels added per rail
	@mkdir -p $(OWN_BUILD)/ir
	@rm -f $(OWN_BUILD)/ir/rows.tsv
	@$(PYTHON) scripts/ir_sum.py --report vmem_slice=$(SIGNOFF_REPORT_vmem_slice) \
	  --report vmem=$(SIGNOFF_REPORT_vmem) --rows $(OWN_BUILD)/ir/rows.tsv || true
	@$(call own_table,IR drop,$(OWN_BUILD)/ir/rows.tsv)

bench-figures: ## load latency and throughput from the testbench's figures
	@mkdir -p $(OWN_BUILD)/bench
	@rm -f $(OWN_BUILD)/bench/rows.tsv
	@$(PYTHON) scripts/bench_figures.py --report $(BENCH_REPORT) --rows $(OWN_BUILD)/bench/rows.tsv || true
	@$(call own_table,bench figures,$(OWN_BUILD)/bench/rows.tsv)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

OWN_CHECKS := flat-timing clock-skew clock-slew slvt-share ir-sum bench-figures

# Each check runs even when an earlier one failed
own-checks: ## every check of this file
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0
