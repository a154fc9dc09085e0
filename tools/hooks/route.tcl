# ============================================================================
# route.tcl : optimizer settings of the layout tool
# ============================================================================

# Every port keeps a buffer of its own, standing at its pin, so that the
# block's timing model sees one cell at each port and no inner wire.
set_opt_config -keep_port_buffers 1

# Estimates before routing follow the extraction rules where a level asks
if {[info exists ::estimate_from_rules] && $::estimate_from_rules} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Setup repair on global routes may widen long late nets where a level asks
if {[info exists ::late_net_width]} {
  set_opt_config -wide_late_nets $::late_net_width
}
