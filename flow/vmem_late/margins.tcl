# ============================================================================
# margins.tcl : base layout timed with the late budgets, one corner
# ============================================================================

source flow/common.tcl
source flow/vmem_late/port_groups.tcl

# The base's final database and its own extraction of the corner. Nothing
# is written back.
set corner $::env(FLOW_CORNER)
set clock_tree_built 1
read_db $base_build/final/$level.odb
read_timing_views $corner
read_extracted $base_build/final/$corner.spef $corner

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set report [open $build/margins/${corner}_ports.rpt w]
report_port_groups base $corner $report
close $report
report_port_groups base $corner

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -to [get_ports {ld4_* ld5_* ld6_* ld7_*}] -format full_clock_expanded > $build/margins/${corner}_moved.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -from [get_ports {req*_valid req*_store req*_addr* req*_tag* req*_wdata*}] \
  -format full_clock_expanded > $build/margins/${corner}_request.rpt

# ----------------------------------------------------------------------------
# Distances to the planned pins
# ----------------------------------------------------------------------------

# The late pin plan is that of the pins stage, which leaves every cell
# where the base placed it
if {$corner ne [lindex $timing_corners 0]} {
  exit 0
}
set planned {}
set channel [open $build/pins/pins.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {place_pin -pin_name (\S+) -layer \S+ -location \{(\S+) (\S+)\}} $line -> name x y]} {
    dict set planned $name [list $x $y]
  }
}
close $channel

proc pin_centre {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Register of each load-data port bit, by its name in the RTL
set registers {}
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_load_data_registers\.g_port\[(\d)\]\.data_q\[(\d+)\]} $name -> port bit]} {
    dict set registers "ld${port}_data\[$bit\]" $inst
  } elseif {[regexp {^u_load_data_registers\.valid_q\[(\d)\]} $name -> port]} {
    dict set registers ld${port}_valid $inst
  }
}

set channel [open $build/margins/distances.tsv w]
puts $channel [join {port register east_pin_um north_pin_um} \t]
set summary {}
foreach term [[block] getBTerms] {
  set name [$term getName]
  if {![regexp {^ld([4-7])_} $name -> port]} {
    continue
  }
  if {![dict exists $planned $name]} {
    error "margins: no planned pin for $name in $build/pins/pins.txt"
  }
  if {![dict exists $registers $name]} {
    error "margins: no register of $name"
  }
  set register [dict get $registers $name]
  set place [lmap value [$register getLocation] {um $value}]
  set east  [distance $place [pin_centre $term]]
  set north [distance $place [dict get $planned $name]]
  puts $channel [join [list $name [$register getName] [format %.1f $east] [format %.1f $north]] \t]
  dict lappend summary $port [list $east $north]
}
close $channel

dict for {port pairs} [lsort -stride 2 -integer $summary] {
  set easts  [lmap pair $pairs {lindex $pair 0}]
  set norths [lmap pair $pairs {lindex $pair 1}]
  puts [format "margins ld%d %3d pins  register to east pin mean %6.1f max %6.1f um,\
    to north pin mean %6.1f max %6.1f um" $port [llength $pairs] \
    [expr {[tcl::mathop::+ {*}$easts] / [llength $easts]}] [tcl::mathfunc::max {*}$easts] \
    [expr {[tcl::mathop::+ {*}$norths] / [llength $norths]}] [tcl::mathfunc::max {*}$norths]]
}
