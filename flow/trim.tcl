# ============================================================================
# trim.tcl : last setup and port-register trim on a routed, extracted layout
# ============================================================================

# Sourced by the eco stages once their detailed route is done. The nets
# routed again there are extracted afresh, and from here on cells only
# change threshold flavour, so every place and wire stays as routed. The
# flavours' layouts differ only in implant layers. Settings: eco_trim_margin
# (ps), trim_sweeps and trim_extraction at every level, port_offset_max
# (ps) where port registers are held to the mean clock arrival, and
# slvt_recover_slack (ps) where the SLVT share is brought back under its
# limit.

proc trim_end_slack {end} {
  get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack
}

# SLVT share of the cells without fill, decaps and taps
proc trim_slvt_count {} {
  set cells 0
  set slvt  0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

proc trim_swap {inst flavour} {
  replace_cell [$inst getName] $flavour
}

# Registers of a clock whose data reach a port or come from one, as clock
# pins, and the registers' late clock arrivals (worst over the loaded
# corners). Macros and clock gates count among neither, as at sign-off.
proc clocked_registers {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[[[[block] findInst [get_full_name $cell]] getMaster] isBlock]
        || 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc port_registers {registers} {
  set clocked [dict create]
  foreach pin $registers {
    dict set clocked [get_full_name $pin] $pin
  }
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      foreach pin [get_pins -quiet -of_objects [$end instance] -filter "is_clock"] {
        if {[dict exists $clocked [get_full_name $pin]]} {
          dict set found [get_full_name $pin] $pin
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {![$start is_top_level_port] && [dict exists $clocked [get_full_name $start]]} {
        dict set found [get_full_name $start] $start
      }
    }
  }
  return [dict values $found]
}

# Largest offset of the port registers from the mean, and the latest one
proc port_offset {registers ports} {
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean  [expr {$sum / [llength $registers]}]
  set worst 0.0
  set late  {}
  foreach pin $ports {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {$late eq "" || $offset > [lindex $late 0]} {
      set late [list $offset $pin]
    }
  }
  return [list $worst {*}$late]
}

# Clock cells from a register's clock pin up to the clock port, leaf first
proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $cells
    }
    set cell [$driver instance]
    lappend cells [sta::sta_to_db_inst $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_input [lsearch -inline [lmap input $inputs { list [get_name $input] $input }] {CLK *}]
    set pin [expr {$clock_input ne "" ? [lindex $clock_input 1] : [lindex $inputs 0]}]
  }
}

# Extraction of the routed layout into build/eco/NAME.spef, read back for
# the session's corners. OpenROAD extracts from the DEF, as sign-off and the
# final stage do: the router's own extraction read 9% more capacitance, and
# a top that it read 24 ps short read 10 ps short in the final stage. Where
# OpenROAD fails, the router extracts. A level whose trim_extraction is
# "router" takes the router's extraction alone. Returns the SPEF, or
# nothing where neither could.
proc extract_routed {name rules} {
  set def  $::build/eco/$name.def
  set spef $::build/eco/$name.spef
  set log  $::build/eco/${name}_extract.log
  file delete $spef
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  if {$::trim_extraction eq "router"} {
    set failed 1
    set fh [open $log w]
    puts $fh "not run: the level's trim_extraction is router"
    close $fh
  } else {
    set failed [catch {exec openroad -threads $::env(THREADS) -no_init -no_splash -exit \
                         scripts/extract_spef.tcl > $log 2>@1}]
  }
  if {!$failed} {
    puts "eco: $name, extracted by OpenROAD"
  } elseif {![catch {extract_parasitics -ext_model_file $rules} refusal]} {
    puts "eco: $name, extracted by the router (see $log)"
    write_spef $spef
  } else {
    puts "eco: $name, not extracted: OpenROAD failed (see $log) and the router refused: $refusal"
    file delete $def
    return {}
  }
  file delete $def
  read_extracted $spef $::timing_corners
  return $spef
}

# Worst setup slack at a cell's outputs in ps, or nothing where they are
# untimed or drive a clock
proc trim_output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return {}
    }
  }
  set slack {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] \
      -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value < 1e6 && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

# SLVT cells back to LVT, those with the most setup slack first, until the
# share is a point under the level's limit. Each is measured again before
# its change, as the changes before it take slack from the paths that they
# share, and keeps its LVT flavour only where its outputs keep the given
# slack (ps) after it.
proc trim_slvt_recover {least} {
  lassign [trim_slvt_count] cells slvt
  set excess [expr {$slvt - int(($::slvt_share_max - 0.01) * $cells)}]
  if {$excess <= 0} {
    return 0
  }
  set candidates {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [$inst isDoNotTouch]
        || [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]] eq "NULL"} {
      continue
    }
    set slack [trim_output_slack $inst]
    if {$slack ne "" && $slack >= 2 * $least} {
      lappend candidates [list $slack $inst]
    }
  }
  set changed 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$changed >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    set slack [trim_output_slack $inst]
    if {$slack eq "" || $slack < 2 * $least} {
      continue
    }
    set master [[$inst getMaster] getName]
    trim_swap $inst [regsub {_SL$} $master {_L}]
    if {[trim_output_slack $inst] >= $least} {
      incr changed
    } else {
      trim_swap $inst $master
    }
  }
  return $changed
}

# Worst hold slack in the shift mode, whose scan paths the functional mode
# holds off. The functional constraints are read again after it.
proc shift_hold {} {
  unset_case_analysis [get_ports $::scan_enable]
  read_mode_sdc [file join [file dirname $::env(FLOW_SDC)] scan_shift.sdc]
  set hold [sta::worst_slack_cmd min]
  read_constraints
  return $hold
}

# Extracts the routed layout, then holds the port registers within the
# bound and gives faster flavours to the cells on the worst paths of the
# ends below the margin, looking at up to a number of ends
proc trim_routed {rules ends} {
  if {[extract_routed trimmed $rules] eq ""} {
    puts "eco: no trim"
    return
  }
  report_summary rerouted

  # Hold may not fall below 5 ps, or below where it was if that is less,
  # in either mode
  set hold_floor [expr {min([sta::worst_slack_cmd min], 5e-12)}]
  set shift_floor [expr {min([shift_hold], 5e-12)}]
  set ::trim_clock_moves {}
  set trimmed 0
  for {set sweep 1} {$sweep <= $::trim_sweeps} {incr sweep} {
    puts "eco: trim sweep $sweep"
    if {[info exists ::port_offset_max]} {
      # Port registers later than the bound: faster clock cells from the leaf
      # up, one at a time, each kept only where the largest offset shrinks
      # and neither setup nor hold gets worse below zero. Arrivals are late
      # ones at the slow corner, which read offsets some 5% larger than the
      # midway arrivals that sign-off takes.
      set registers [clocked_registers $::clock_port]
      set ports     [port_registers $registers]
      set tried     [dict create]
      set clock_cells 0
      while {1} {
        lassign [port_offset $registers $ports] worst late pin
        if {$late <= $::port_offset_max} {
          break
        }
        set cell {}
        foreach inst [clock_path_cells $pin] {
          if {![dict exists $tried [$inst getName]] && ![$inst isDoNotTouch]
              && [faster_flavours [[$inst getMaster] getName]] ne ""} {
            set cell $inst
            break
          }
        }
        if {$cell eq ""} {
          puts [format "eco: port register %s stays %.1f ps late, no faster clock cell is left on its path" \
            [get_full_name $pin] $late]
          break
        }
        dict set tried [$cell getName] 1
        set master [[$cell getMaster] getName]
        set setup  [sta::worst_slack_cmd max]
        set hold   [sta::worst_slack_cmd min]
        set kept   0
        foreach flavour [faster_flavours $master] {
          trim_swap $cell $flavour
          if {abs([lindex [port_offset $registers $ports] 0]) < abs($worst)
              && [sta::worst_slack_cmd max] >= min($setup, 0)
              && [sta::worst_slack_cmd min] >= $hold_floor} {
            set kept 1
            lappend ::trim_clock_moves [list $cell $master]
            break
          }
          trim_swap $cell $master
        }
        incr clock_cells $kept
      }
      puts [format "eco: %d clock cells take a faster flavour, port registers within %.1f ps of the mean (%d registers)" \
        $clock_cells [expr {abs([lindex [port_offset $registers $ports] 0])}] [llength $ports]]
    }

    # Ends below the trim margin: faster flavours on their worst paths
    foreach path [find_timing_paths -path_delay max -group_path_count $ends \
        -slack_max $::eco_trim_margin] {
      set end [get_full_name [get_property $path endpoint]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set before [trim_end_slack $end]
        set hold   [sta::worst_slack_cmd min]
        set tns    [sta::total_negative_slack_cmd max]
        foreach flavour [faster_flavours $master] {
          trim_swap $inst $flavour
          if {[trim_end_slack $end] > $before && [sta::total_negative_slack_cmd max] >= $tns
              && [sta::worst_slack_cmd min] >= $hold_floor} {
            incr trimmed
            break
          }
          trim_swap $inst $master
        }
      }
    }
    # Ends still below the margin whose data paths have no faster cell left:
    # slower flavours on their capture clock path, which clock the capturing
    # register, clock gate or slice later, and faster ones on their launch
    # clock path, which clock the launching one earlier, leaf first. A change
    # is kept only where the end gains, the worst setup slack and the total
    # negative slack get no worse, hold stays at the floor,
    # and the port registers stay within their bound.
    set later   0
    set earlier 0
    set tried   [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $ends \
        -slack_max $::eco_trim_margin] {
      set end_pin [get_property $path endpoint]
      if {[$end_pin is_top_level_port]} {
        continue
      }
      set end [get_full_name $end_pin]
      set moves {}
      set clock [get_pins -quiet -of_objects [$end_pin instance] -filter "is_clock"]
      if {[llength $clock] == 1} {
        foreach inst [lrange [clock_path_cells $clock] 0 3] {
          lappend moves [list $inst slower_flavours later]
        }
      }
      set start_pin [get_property $path startpoint]
      if {![$start_pin is_top_level_port]} {
        set clock [get_pins -quiet -of_objects [$start_pin instance] -filter "is_clock"]
        if {[llength $clock] == 1} {
          foreach inst [lrange [clock_path_cells $clock] 0 3] {
            lappend moves [list $inst faster_flavours earlier]
          }
        }
      }
      foreach move $moves {
        lassign $move inst flavours count
        if {[dict exists $tried [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        dict set tried [$inst getName] 1
        set master [[$inst getMaster] getName]
        set before [trim_end_slack $end]
        set wns    [sta::worst_slack_cmd max]
        set tns    [sta::total_negative_slack_cmd max]
        foreach flavour [$flavours $master] {
          trim_swap $inst $flavour
          set kept [expr {[trim_end_slack $end] > $before && [sta::worst_slack_cmd max] >= $wns
            && [sta::total_negative_slack_cmd max] >= $tns
            && [sta::worst_slack_cmd min] >= $hold_floor}]
          if {$kept && [info exists ports]} {
            set kept [expr {abs([lindex [port_offset $registers $ports] 0]) <= $::port_offset_max}]
          }
          if {$kept} {
            incr $count
            lappend ::trim_clock_moves [list $inst $master]
            break
          }
          trim_swap $inst $master
        }
      }
    }
    puts "eco: for the ends below the margin, $later clock cells take a slower flavour and $earlier a faster one"
  }

  # The faster flavours may take the SLVT share over the level's limit:
  # built from commit ee578ea, the top came out at 33.4% against 32%
  if {[info exists ::slvt_share_max] && [info exists ::slvt_recover_slack]} {
    set recovered [trim_slvt_recover $::slvt_recover_slack]
    lassign [trim_slvt_count] cells slvt
    puts [format "eco: %d SLVT cells with %d ps or more go back to LVT, SLVT %.1f%%" \
      $recovered $::slvt_recover_slack [expr {100.0 * $slvt / $cells}]]
  }

  # Clock cells that changed flavour move the scan paths as well, which
  # the functional mode does not time: they are taken back, last first,
  # while the shift mode's hold is below its floor
  set undone 0
  while {[llength $::trim_clock_moves] && [shift_hold] < $shift_floor} {
    lassign [lindex $::trim_clock_moves end] inst master
    trim_swap $inst $master
    set ::trim_clock_moves [lrange $::trim_clock_moves 0 end-1]
    incr undone
  }
  puts [format "eco: shift-mode hold %.1f ps, %d clock cells taken back for it" \
    [expr {[shift_hold] * 1e12}] $undone]

  lassign [trim_slvt_count] cells slvt
  puts [format "eco: %d cells on ends within %d ps take a faster flavour, SLVT %.1f%%" \
    $trimmed $::eco_trim_margin [expr {100.0 * $slvt / $cells}]]
  report_summary trimmed
}
