# ============================================================================
# place.tcl : timing-driven placement and scan stitching
# ============================================================================

source flow/common.tcl

load_stage scan
run_hook place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The macros' clock rows stay empty until the clock tree stage
set clock_row_blockages {}
foreach row [[block] getRows] {
  if {[string match clock_row_* [$row getName]]} {
    set box [$row getBBox]
    lappend clock_row_blockages [create_blockage -region [list [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]]
  }
}

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

# Ports are buffered once the chains are stitched, so that the scan ports
# get their buffers too
if {$port_buffers} {
  buffer_ports -inputs -outputs
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Wide nets get buffer trees here; left to timing repair they became chains
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
foreach blockage $clock_row_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/place/setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/drv.rpt
report_cell_usage > $build/place/cells.rpt
report_summary place

# Cell mix: standard cells without taps, and their SLVT share
set cells 0
set slvt  0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, SLVT %.1f%% (limit %.0f%%)" $cells [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * $slvt_share_max}]]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage place
write_verilog $build/place/$level.v
