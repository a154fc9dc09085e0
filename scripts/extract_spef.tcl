# ============================================================================
# extract_spef.tcl : parasitics of a routed DEF by OpenROAD
# ============================================================================

source flow/common.tcl

read_physical_views
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. set_layer_rc writes the
# platform's values into the database, once the Liberty has set the units.
read_timing_views [lindex $timing_corners 0]
source $platform/setRC.tcl

# One set of rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
