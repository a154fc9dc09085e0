# ============================================================================
# final.tcl : extraction, parasitics and final timing of one corner
# ============================================================================

source flow/common.tcl

# One corner a session, so that no figure mixes corners
set corner $::env(FLOW_CORNER)
set clock_tree_built 1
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

# The timer reads the extraction back from its SPEF file. A layout with
# shorts cannot be extracted. It is then timed on placement estimates and
# gets no SPEF, so that every later check that needs one fails.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "final: timed on placement estimates, extraction refused: $message"
  read_constraints
  estimate_parasitics -placement
} else {
  write_spef $build/final/$corner.spef
  read_extracted $build/final/$corner.spef $corner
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
