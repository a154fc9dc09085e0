# ============================================================================
# cts.tcl : clock tree and optimizer settings of the layout tool
# ============================================================================

# Every port keeps a buffer of its own, standing at its pin, so that the
# block's timing model sees one cell at each port and no inner wire.
set_opt_config -keep_port_buffers 1

# The tree builder trades skew for data-path slack unless bounded. The
# bound keeps 10 ps of the 60 ps skew limit in hand for routing.
lappend ::cts_tool_options -max_skew 50

# Estimates before routing follow the extraction rules where a level asks
if {[info exists ::estimate_from_rules] && $::estimate_from_rules} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}
