# ============================================================================
# cts.tcl : top clock tree and repair in both modes
# ============================================================================

source flow/common.tcl

load_stage place $timing_corners
run_hook cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin $slow_gates]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The RVT gate that the clock-gate wrapper names takes 58 to 66 ps of
# enable setup at SS, against 41 to 45 ps in LVT. The request slots'
# enables come from the request ports, so every gate of the top is taken
# in LVT before the tree is built around it, and again after it, because
# the tree builder sizes gates into RVT (run R22).
proc gates_to_lvt {} {
  set swapped 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx\w+_ASAP7_75t_R$} $master]} {
      replace_cell [$inst getName] [regsub {_R$} $master _L]
      incr swapped
    }
  }
  return $swapped
}
puts "cts: [gates_to_lvt] clock gates in LVT"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slices are sinks like the registers. The tree builder takes their
# clock tree paths from the views and clocks their pins that much early.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options
puts "cts: [gates_to_lvt] clock gates in LVT after the tree"
detailed_placement

# ----------------------------------------------------------------------------
# Repair, mode by mode
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival from here on
set clock_tree_built 1
set mode_sdc [dict create \
  func       $::env(FLOW_SDC) \
  scan_shift [file join [file dirname $::env(FLOW_SDC)] scan_shift.sdc]]

# Reading a mode's file replaces the other's clocks and port delays, since
# both set the same objects. Only the functional file holds scan enable, so
# its case analysis is taken off ahead of each read. The port budgets take
# the reference register's arrival on the wires at hand, so the wires are
# estimated before the read, and again after it for the port loads.
proc use_mode {mode} {
  unset_case_analysis [get_ports $::scan_enable]
  estimate_parasitics -placement
  read_mode_sdc [dict get $::mode_sdc $mode]
  estimate_parasitics -placement
}

# Setup and hold of the functional mode first. The shift paths and the
# scan enable tree then get their hold repair in the shift mode, and setup
# of the functional mode is checked once more, as hold cells may sit on
# its paths.
use_mode func
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

use_mode scan_shift
repair_timing -hold -hold_margin $hold_margin

use_mode func
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Skew across the hierarchy
# ----------------------------------------------------------------------------

source flow/vmem/skew.tcl
report_hierarchy_skew cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_skew
foreach mode {scan_shift func} {
  use_mode $mode
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $build/cts/${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $build/cts/${mode}_hold.rpt
  puts "---- $mode"
  report_summary cts
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage cts
