# ============================================================================
# settings.tcl : settings of the late revision of vmem
# ============================================================================

# The late revision is an ECO on the routed top, so it takes every setting
# of the base and adds only those of its own stages
source flow/vmem/settings.tcl

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Build folder of the base top, whose routed stage the ECO starts from
if {[info exists ::env(FLOW_BASE)]} {
  set base_build $::env(FLOW_BASE)
} else {
  set base_build [file join [file dirname $::env(FLOW_BUILD)] vmem]
}
set base_stage      eco

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Load-data ports 4 to 7 leave the east edge for the east end of the north
# edge, port 4 westmost. They take a stretch as long as the north span that
# they held on the east edge, at the same layers and spacing.
set moved_ports     {4 5 6 7}
set moved_span      $load_north_span

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The ECO may add, resize or move 3% of the top's instances. Its steps keep
# to 2.5%, which leaves room for cells that the legalizer moves after them.
set eco_change_max      0.025

# The give-back step stops once the count is under its target, which
# leaves the edits of the worst paths and the flavour step room within the
# budget above. It takes no path below the base's own repair margins, or
# below what the path had if that was less.
set eco_giveback_target 0.02
set eco_giveback_floor  [expr {max($eco_setup_margin, $eco_trim_margin)}]

# Pin swaps, gate copies and cell moves take the ends under this margin
# (ps), and a cell on a late path moves at most eco_move_max um
set eco_edit_margin     5
set eco_move_max        10

# A buffer on a reset path to a moved port is a detour, and is taken out,
# where its only load lies this much (um) nearer the buffer's driver than
# the buffer. A port buffer farther than eco_port_wire um from its late pin
# moves with its gate to the nearest reach of the gate's driver.
set eco_detour          10
set eco_port_wire       150
