# ============================================================================
# abstract.tcl : abstract LEF and Liberty model of one corner
# ============================================================================

source flow/common.tcl

# One corner a session: with several loaded, each model would take the
# slow corner's clock-to-output and hide hold at the level above.
set corner $::env(FLOW_CORNER)
set clock_tree_built 1
load_stage eco $corner
run_hook abstract

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/abstract/$corner.spef
read_spef  $build/abstract/$corner.spef

# The constraints read here have no driving cells, which the model would
# otherwise count into every arc from an input. Scan enable is left free,
# so that the model checks it and the top times its scan enable tree into
# the slice in the shift mode.
unset_case_analysis [get_ports $scan_enable]
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib
if {$corner eq [lindex $timing_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
