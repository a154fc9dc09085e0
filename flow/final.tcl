# ============================================================================
# final.tcl : extraction, parasitics and final timing of one corner
# ============================================================================

source flow/common.tcl

# One corner a session, so that no figure mixes corners
set corner $::env(FLOW_CORNER)
set clock_tree_built 1
set extraction_fault_options {}
load_design eco $corner
run_hook final

# The final database and DEF are written once, ahead of extraction
if {$corner eq [lindex $timing_corners 0]} {
  save_stage final
  write_verilog $build/final/$level.v
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The timer reads the extraction back from its SPEF file. OpenROAD
# extracts first, from the DEF, because sign-off extracts with it, and the
# router's own extraction read 9% more capacitance from the same rules,
# which put the top's setup slack 10 ps and the slice's 5 ps below
# sign-off's on the same layout. Where OpenROAD fails the router extracts,
# and a layout with shorts, which it refuses at first, is extracted once
# more with its faults kept. Where all of these fail it is timed on
# placement estimates and gets no SPEF, so that every later check that
# needs one fails.
set rules $platform/rcx_patterns.rules
set spef  $build/final/$corner.spef
set extract_log $build/final/${corner}_extract.log
file delete $spef
set ::env(EXTRACT_DEF)  $build/eco/$level.def
set ::env(EXTRACT_SPEF) $spef
if {![catch {exec openroad -threads $::env(THREADS) -no_init -no_splash -exit \
               scripts/extract_spef.tcl > $extract_log 2>@1}]} {
  puts "final: extracted from the DEF by OpenROAD"
} elseif {![catch {extract_parasitics -ext_model_file $rules} refusal]} {
  puts "final: extracted by the router, after OpenROAD failed, see $extract_log"
  write_spef $spef
} elseif {$extraction_fault_options ne {}
          && ![catch {extract_parasitics -ext_model_file $rules {*}$extraction_fault_options}]} {
  puts "final: extracted with the layout's faults kept, after OpenROAD failed, see\
    $extract_log, and a refusal: $refusal"
  write_spef $spef
} else {
  file delete $spef
  puts "final: timed on placement estimates, OpenROAD failed, see $extract_log, and\
    extraction was refused: $refusal"
}
if {[file exists $spef]} {
  read_extracted $spef $corner
} else {
  read_constraints
  estimate_parasitics -placement
}
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_skew > $build/final/${corner}_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/final/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/final/${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/${corner}_drv.rpt
report_summary final_$corner
