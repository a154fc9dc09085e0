# ============================================================================
# flat_timing.tcl : flat timing of a level with its hardened blocks
# ============================================================================

source flow/asap7.tcl
source $::env(FLAT_SETTINGS)

set level   $::env(FLAT_LEVEL)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set sdc     $::env(FLAT_SDC)
set spef    $::env(FLAT_SPEF)
set blocks  $::env(FLAT_BLOCKS)

file mkdir $out $out/liberty
suppress_msg 1212 198

# ----------------------------------------------------------------------------
# Result rows
# ----------------------------------------------------------------------------

# Each file of rows is written as a part file and renamed once complete,
# so a session that stops half way leaves no rows and the check reports
# them as missing.
proc open_rows {name} {
  set ::rows_name $name
  set ::rows [open $::out/$name.part w]
}

proc close_rows {} {
  close $::rows
  file rename -force $::out/$::rows_name.part $::out/$::rows_name
}

open_rows timing.tsv

proc row {key check figure limit result} {
  puts $::rows [join [list $key $check $::level $::corner $::mode $figure $limit $result] \t]
  flush $::rows
}

proc key {args} {
  join [concat flat $::level $::mode $::corner $args] /
}

proc ps {value} {
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlists $::env(FLAT_NETLISTS)
set inputs [concat $netlists $sdc [dict values $blocks]]
if {$spef ne "none"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    row [key inputs] "flat timing" "missing $file" "-" FAIL
    close_rows
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The ICG cells' clock arcs carry a when condition on ENA and SE. With SE
# held at 1 in scan_shift the timer passes no edge through them and leaves
# their registers untimed, so the sequential views are read from copies
# without that condition.
proc open_gate_view {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy $::out/liberty/[file tail $lib]
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
  if {$count == 0} {
    error "no ICG clock condition found in $lib"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

foreach lib [kit_liberty $corner $cell_vts] {
  read_liberty [open_gate_view $lib]
}
foreach master $macros {
  read_liberty [macro_liberty $master]
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

# Cells without a timing view, other than fill, decap and taps
set physical [concat [kit_fillers $cell_vts] $tap_master]
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set master [get_property $inst ref_name]
  if {[get_property $inst liberty_cell] in {"" NULL} && $master ni $physical} {
    lappend unlinked "[get_full_name $inst] ($master)"
  }
}

set copies {}
dict for {module block_spef} $blocks {
  set found [get_cells -filter "ref_name == $module" *]
  if {![llength $found]} {
    error "$level has no instance of $module"
  }
  foreach inst $found {
    lappend copies [get_full_name $inst] $block_spef
  }
}
set copy_count [expr {[llength $copies] / 2}]

if {[llength $unlinked]} {
  puts "cells without a timing view: [join [lrange $unlinked 0 9] {, }]"
  row [key netlist] "flat timing" "[llength $unlinked] cells without a timing view" 0 FAIL
} else {
  row [key netlist] "flat timing" "$copy_count block copies, all cells linked" 0 PASS
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  if {$::spef ne "none"} {
    read_spef $::spef
  }
  foreach {inst block_spef} $::copies {
    read_spef -path $inst $block_spef
  }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints place port delays at the registers' mean clock arrival,
# which they measure on the propagated tree.
set clock_tree_built 1
read_sdc $sdc

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints do not name the slice's typical-only macros. They
# get the 10% each way here that the slice's own constraints give them.
set typical_only [get_lib_cells [lmap master $macros { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# Reading the constraints' arrivals froze each net's reduced load model, so
# the parasitics are read again to take the constraints' loads.
read_parasitics

# A driver whose net has no load, such as an unused input or tie, gets no
# parasitics from extraction and is not counted. A name that is found
# neither as a pin nor as a port counts.
proc loaded {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net]} {
    return 0
  }
  set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] > 0}
}

# The report gives a count ahead of each list of drivers, and under a
# partly annotated driver its unannotated loads, indented further
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set channel [open $out/parasitics.rpt r]
set counts {}
set unannotated {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
    lappend counts $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    lappend unannotated $name
  } elseif {![regexp {^(  \S.*|\s*)$} $line]} {
    error "unexpected line in $out/parasitics.rpt: $line"
  }
}
close $channel
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $unannotated]} {
  error "cannot read $out/parasitics.rpt"
}
lassign $counts missing partial

# Each look-up searches the driver's net, so a long list, which fails in
# any case, is counted whole
if {[llength $unannotated] <= 1000} {
  set loaded_names {}
  foreach name $unannotated {
    if {[loaded $name]} {
      lappend loaded_names $name
    }
  }
  set unannotated $loaded_names
}
if {[llength $unannotated] != $missing + $partial} {
  puts "drivers without load left out: [expr {$missing + $partial - [llength $unannotated]}]"
}

if {$spef eq "none"} {
  puts "no parasitics for $level: its own nets are timed without wires"
  row [key parasitics] "flat timing" "no SPEF for $level, $missing drivers unannotated, $partial partly" 0 FAIL
} elseif {[llength $unannotated]} {
  puts "unannotated drivers: [join [lrange $unannotated 0 19] {, }]"
  row [key parasitics] "flat timing" "[llength $unannotated] drivers unannotated or partly" 0 FAIL
} else {
  row [key parasitics] "flat timing" "every loaded driver annotated" 0 PASS
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set paths [open $out/paths.txt w]
foreach {side check total_name} {max setup TNS min hold THS} {
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt

  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {abs($worst) > 1e20} {
    row [key $check] "flat $check" "no constrained path" ">= 0 ps" FAIL
    continue
  }
  set figure "WNS [ps $worst] ps, $total_name [ps $total] ps"
  row [key $check] "flat $check" $figure ">= 0 ps" [expr {$worst < 0 ? "FAIL" : "PASS"}]

  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    puts $paths [format "%-5s %-3s %-10s %-5s %8s ps  %s -> %s" $check $corner $mode $level \
      [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
close $paths
close_rows

# ----------------------------------------------------------------------------
# Measures on the same session
# ----------------------------------------------------------------------------

foreach script $::env(FLAT_MEASURES) {
  source $script
}
