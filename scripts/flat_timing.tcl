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

# Port reference
# The level's own sign-off reads each block as a macro, so its port delays
# count from the mean and the reference register of the level's own
# registers. Read flat, the constraints' helper would take every block
# register too, so its register list is cut to the level's own each time
# the constraints source it.
set block_names [dict keys $copies]

proc own_name {object} {
  expr {[lindex [split [get_full_name $object] /] 0] ni $::block_names}
}

proc keep_own_registers {command code result operation} {
  if {[info procs ::clock_arrival::latencies] eq ""
      || [info body ::clock_arrival::latencies] eq $::own_latencies} {
    return
  }
  if {[info procs ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} $::own_latencies
  incr ::reference_cuts
}

set own_latencies {
  set found {}
  dict for {clock pins} [all_latencies $skip] {
    dict set found $clock [dict filter $pins script {pin corners} { ::own_name $pin }]
  }
  return $found
}
set reference_cuts 0
if {[llength $block_names]} {
  trace add execution source leave keep_own_registers
}
read_sdc $sdc
trace remove execution source leave keep_own_registers

# Every reference register that the constraints chose must be the level's own
set references {}
set foreign {}
foreach {label pin} [array get ::clock_arrival::chosen] {
  lappend references [get_full_name $pin]
  if {![own_name $pin]} {
    lappend foreign [get_full_name $pin]
  }
}
set references [lsort -unique $references]
if {![llength $references]} {
  row [key reference] "flat timing" "no port reference register chosen" "level's own" FAIL
} elseif {[llength $block_names] && !$reference_cuts} {
  row [key reference] "flat timing" "register list of the constraints' helper not cut" "level's own" FAIL
} elseif {[llength $foreign]} {
  row [key reference] "flat timing" "block register [lindex $foreign 0]" "level's own" FAIL
} else {
  row [key reference] "flat timing" [join $references ", "] "level's own" PASS
}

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

proc path_line {check end} {
  format "%-5s %-3s %-10s %-5s %8s ps  %s -> %s" $check $::corner $::mode $::level \
    [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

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
    puts $paths [path_line $check $end]
  }
}

# ----------------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------------

# Each endpoint's own slack, over every path and check that ends there
set near_margin 10.0
set endpoints [sta::endpoints]
foreach {side check} {max setup min hold} {
  set near 0
  set failing 0
  set unconstrained {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack > 1e20} {
      lappend unconstrained [get_full_name $pin]
      continue
    }
    if {$slack < $near_margin} {
      incr near
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {![llength $endpoints]} {
    row [key $check ends] "flat $check, every end" "no endpoint" "none below 0 ps" FAIL
    continue
  }
  foreach name [lsort $unconstrained] {
    puts $paths [format "%-5s %-3s %-10s %-5s unconstrained  %s" $check $corner $mode $level $name]
  }
  set timed [expr {[llength $endpoints] - [llength $unconstrained]}]
  set figure "$near of $timed ends below +[ps $near_margin] ps, $failing below 0, [llength $unconstrained] unconstrained"
  row [key $check ends] "flat $check, every end" $figure "none below 0 ps" [expr {$failing ? "FAIL" : "PASS"}]
}

# ----------------------------------------------------------------------------
# Paths across a block's edge
# ----------------------------------------------------------------------------

proc clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "input" && [sta::is_clock $other]} {
      return $other
    }
  }
  error "no clock pin on [get_full_name [$pin instance]]"
}

if {[llength $block_names]} {
  # Registers and macros launch, and clock gates capture too
  set own_cells {}
  set block_cells {}
  foreach cell [all_registers -cells] {
    if {[own_name $cell]} {
      lappend own_cells $cell
    } else {
      lappend block_cells $cell
    }
  }
  set own_ends $own_cells
  set block_ends $block_cells
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[own_name $cell]} {
      lappend own_ends $cell
    } else {
      lappend block_ends $cell
    }
  }
  set block_inputs {}
  set block_outputs {}
  foreach inst $block_names {
    foreach pin [get_pins $inst/*] {
      switch [get_property $pin direction] {
        input  { lappend block_inputs $pin }
        output { lappend block_outputs $pin }
      }
    }
  }

  # A path from one block to another, or back into the same block, must
  # leave through a block output and enter through a block input, since a
  # net that also drives an output would otherwise count its inner loads.
  set crossings [list \
    top_to_slice   [list -from $own_cells -to $block_ends] \
    slice_to_top   [list -from $block_cells -to $own_ends] \
    slice_to_slice [list -from $block_cells -through $block_outputs -through $block_inputs -to $block_ends]]

  foreach {side check} {max setup min hold} {
    foreach {crossing filter} $crossings {
      # Hold reads every end, for the clock offset below
      set count [expr {$side eq "min" ? 10000000 : 1}]
      set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack]
      set label [string map {_ " "} $crossing]
      if {![llength $ends]} {
        row [key $check $crossing] "flat $check, $label" "no constrained path" ">= 0 ps" FAIL
        continue
      }
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      set figure "[ps $slack] ps, [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
      if {$side eq "min"} {
        append figure ", [llength $ends] ends"
      }
      row [key $check $crossing] "flat $check, $label" $figure ">= 0 ps" [expr {$slack < 0 ? "FAIL" : "PASS"}]
      puts $paths [path_line "$check $crossing" $worst]

      # Launch and capture pins are taken from the ends first, because a
      # later arrival query searches again and frees them.
      if {$side eq "min" && $crossing ne "slice_to_top"} {
        set pairs {}
        foreach end $ends {
          lappend pairs [list [get_property $end startpoint] [get_property $end endpoint]]
        }
        set offsets($crossing) $pairs
      }
    }
  }

  # Clock offset of the paths into a slice
  # The slice's own constraints count an input's hold from its own clock.
  # Into a slice, each hold end's launch register clock is read early and
  # its capture register clock late, and the least difference is the
  # offset that the slice's input minimum has to allow for.
  foreach crossing {top_to_slice slice_to_slice} {
    if {![info exists offsets($crossing)]} {
      continue
    }
    set least 1e30
    foreach pair $offsets($crossing) {
      lassign $pair start end
      set launch  [get_property [clock_pin $start] arrival_min_rise]
      set capture [get_property [clock_pin $end] arrival_max_rise]
      if {abs($launch) > 1e20 || abs($capture) > 1e20} {
        error "no clock arrival at [get_full_name $start] or [get_full_name $end]"
      }
      if {$launch - $capture < $least} {
        set least [expr {$launch - $capture}]
        set least_names "[get_full_name [clock_pin $start]] [ps $launch] ps -> [get_full_name [clock_pin $end]] [ps $capture] ps"
      }
    }
    set label [string map {_ " "} $crossing]
    row [key hold $crossing offset] "flat hold, $label clock offset" \
      "launch early less capture late at least [ps $least] ps, $least_names" "-" INFO
  }
}
# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------

# Every output that a reset synchronizer gates must be timed from its
# reset through the synchronizer's clear arc, and meet the bound
set assertion_ends {
  rst_n   {ld*_valid req*_ready}
  hresetn {hreadyout hresp}
}
if {$level eq "vmem" && $mode eq "func"} {
  dict for {reset groups} $assertion_ends {
    foreach group $groups {
      set worst {}
      set untimed {}
      set ports [get_ports -quiet $group]
      foreach port $ports {
        set ends [find_timing_paths -path_delay max -from [get_ports $reset] -to $port]
        if {![llength $ends]} {
          lappend untimed [get_full_name $port]
          continue
        }
        set end   [lindex $ends 0]
        set slack [get_property $end slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $port] \
                       [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]]]
        }
        puts $paths [path_line "setup reset" $end]
      }
      set check "reset assertion, $reset to $group"
      if {![llength $ports]} {
        row [key reset $group] $check "no port $group" ">= 0 ps" FAIL
      } elseif {[llength $untimed]} {
        row [key reset $group] $check "no path to [llength $untimed] of [llength $ports] ports, [lindex $untimed 0] first" ">= 0 ps" FAIL
      } else {
        lassign $worst slack name arrival required
        set figure "[ps $slack] ps at $name (arrival [ps $arrival] ps, bound [ps $required] ps), [llength $ports] ports"
        row [key reset $group] $check $figure ">= 0 ps" [expr {$slack < 0 ? "FAIL" : "PASS"}]
      }
    }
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
