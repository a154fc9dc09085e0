# ============================================================================
# cts.tcl : clock tree, macro clock pins and timing repair
# ============================================================================

source flow/common.tcl

load_stage place $timing_corners
run_hook cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $kit_dont_use $no_twin]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, and hold repair then pads every macro input.
# The macro clock pins leave their nets here, and each macro gets a buffer
# of its own on the register tree once that is built.
set macro_clocks {}
foreach master $macros {
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        dict lappend macro_clocks [list $inst [$iterm getNet]] $iterm
        $iterm disconnect
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options

# Leaf nets below a net, through the tree's buffers
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::cts_buffers} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro's buffer stands at the macro's clock pin, in the clock row
# there, and hangs from the input of the nearest leaf buffer of the
# macro's own clock net, so that the macro is clocked at the depth of the
# registers around it. Macro rows leave only upright channels, so a leaf
# buffer's distance across them counts four times.
set index 0
set macro_buffers {}
dict for {key iterms} $macro_clocks {
  lassign $key inst net
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set parent $net
  set best   inf
  foreach leaf [clock_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {4 * abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best   $distance
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set parent [$input getNet]
        }
      }
    }
  }
  set buffer [odb::dbInst_create [block] [[[block] getDataBase] findMaster $macro_clock_buffer] \
    clkbuf_macro_$index]
  set leaf_net [odb::dbNet_create [block] clknet_macro_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $inst $parent]
  incr index
}
global_connect
detailed_placement

# Later repairs moved a bank's clock buffer 25 um off its clock row, which
# delayed that clock by 60 ps at every corner. The buffers stay where they
# stand now.
foreach entry $macro_buffers {
  lassign $entry buffer inst parent
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_cells [$buffer getName]]
  lassign [$buffer getLocation] x y
  puts [format "cts: %s at %.3f %.3f for %s from %s" [$buffer getName] [um $x] [um $y] \
    [$inst getName] [$parent getName]]
}

# Port budgets now count from the tree's mean arrival, taken on the tree's
# estimated wires
set clock_tree_built 1
estimate_parasitics -placement
read_mode_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Scan enable is left free here, so that the shift paths get hold repair
# too. The functional constraints hold it low.
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/cts/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/cts/hold.rpt
report_summary cts

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage cts
