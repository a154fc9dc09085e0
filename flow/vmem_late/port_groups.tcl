# ============================================================================
# port_groups.tcl : setup slack of the port groups with late budgets
# ============================================================================

# Port groups whose budgets the late revision changes, and the load-data
# ports that it moves
set port_groups {
  request_inputs  {from {req*_valid req*_store req*_addr* req*_tag* req*_wdata*}}
  ready_outputs   {to   {req*_ready}}
  load_outputs    {to   {ld0_* ld1_* ld2_* ld3_*}}
  moved_outputs   {to   {ld4_* ld5_* ld6_* ld7_*}}
}

# Worst path to each end of a group, worst first
proc group_paths {group {count 100000}} {
  lassign [dict get $::port_groups $group] side patterns
  return [find_timing_paths -$side [get_ports $patterns] -path_delay max \
    -group_path_count $count -endpoint_path_count 1]
}

# One line a group: worst slack, ends that miss and their sum, in ps
proc report_port_groups {title corner {channel stdout}} {
  foreach group [dict keys $::port_groups] {
    set ends    0
    set missed  0
    set total   0.0
    set worst   {}
    set example {}
    foreach path [group_paths $group] {
      set slack [get_property $path slack]
      incr ends
      if {$worst eq ""} {
        set worst   $slack
        set example "[get_full_name [get_property $path startpoint]] to\
          [get_full_name [get_property $path endpoint]]"
      }
      if {$slack < 0} {
        incr missed
        set total [expr {$total + $slack}]
      }
    }
    if {$ends == 0} {
      error "ports: no timed path in group $group"
    }
    puts $channel [format "%-8s %-16s %-3s worst %8.1f ps  %4d of %4d ends miss  sum %9.1f ps  %s" \
      $title $group $corner $worst $missed $ends $total $example]
  }
}
