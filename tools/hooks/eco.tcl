# ============================================================================
# eco.tcl : optimizer and extraction settings of the layout tool
# ============================================================================

# Every port keeps a buffer of its own, standing at its pin, so that the
# block's timing model sees one cell at each port and no inner wire.
set_opt_config -keep_port_buffers 1

# A layout with shorts is extracted once more with its faults kept, so that
# timing is repaired on routed wires before the route is clean
set ::extraction_fault_options {-allow_connection_faults}

# Repair on routed wires leaves placed cells where they stand. Setup repair
# on the routed top also keeps to changes of a few cells at a time, and hold
# repair in the slice takes only ends that miss.
if {$::level eq "vmem"} {
  set ::setup_repair_options {-few_cells -skip_placing_again -skip_cell_moves}
  set ::hold_repair_options  {-skip_placing_again -skip_cell_moves}
  # The second round on the routed top meets only the few ends that still
  # miss, and may buffer them
  set ::round_repair_options {-skip_placing_again -skip_cell_moves}
} else {
  set ::setup_repair_options {-skip_placing_again}
  set ::hold_repair_options  {-hold_missed_only -skip_placing_again -skip_cell_moves}
}

# The router ends a call once its count falls slowly, which after an ECO
# left more violations than the route stage had. With a time limit it goes
# on with new starts while they gain.
set ::route_options {-droute_time_limit 1200}
