# ============================================================================
# final.tcl : extraction settings of the layout tool
# ============================================================================

# A layout with shorts is extracted once more with its faults kept, so that
# the final timing stands on routed wires before the route is clean
set ::extraction_fault_options {-allow_connection_faults}
