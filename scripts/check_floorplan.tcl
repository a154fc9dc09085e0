# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run in OpenROAD with FLOW_LEVEL, FLOW_SETTINGS, PLATFORM_DIR, CHECK_DEF
# and CHECK_STAGE (floorplan or place) set. Prints one line per check and a
# closing count, and exits with 1 when any check fails or cannot be made.

source flow/common.tcl
source scripts/floorplan_targets/$::env(FLOW_LEVEL).tcl
set stage $::env(CHECK_STAGE)

set passed 0
set failed 0

# A miss listed in signoff/pending under floorplan/LEVEL/CHECK is reported
# as open and does not fail the run
set listed {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan/(\S+)} $line -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

proc verdict {ok name detail} {
  global passed failed listed
  if {$ok} {
    incr passed
    puts [format "PASS  %-28s %s" $name $detail]
  } elseif {"$::env(FLOW_LEVEL)/[lindex $name 0]" in $listed} {
    incr passed
    puts [format "OPEN  %-28s %s (listed in signoff/pending)" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

read_physical_views
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  verdict 0 read_def $message
  finish
}

set block [block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

outline_check $die_w $die_h

# Utilization as the specification counts it: cells and macros over the
# core, taps and fillers left out, at the floorplan's netlist
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_TIE ENDCAP}} {
    continue
  }
  if {[string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
# The floorplan starts at the target; placement adds scan, buffers and
# repair, held below a ceiling that still routes.
if {[info exists check_utilization]} {
  if {$stage eq "floorplan"} {
    set low  [expr {$check_utilization - 1.0}]
    set high [expr {$check_utilization + 1.0}]
  } else {
    set low  $check_utilization
    set high $check_utilization_ceiling
  }
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% at %s, allowed %.0f to %.0f%%" $utilization $stage $low $high]
}

if {$stage eq "floorplan"} {
  finish
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
verdict [expr {[llength $macro_insts] == $check_macro_count}] macro_count \
  "[llength $macro_insts] placed, expected $check_macro_count"

foreach inst $macro_insts {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set name   [$inst getName]
  set orient [$inst getOrient]
  set allowed [dict get $check_orients [[$inst getMaster] getName]]
  if {[dict exists $check_orient_of $name]} {
    set allowed [dict get $check_orient_of $name]
  }
  verdict [expr {$inside && $fixed && $orient in $allowed}] "macro $name" \
    "$orient at [format {%.2f %.2f} [um [$box xMin]] [um [$box yMin]]], allowed $allowed"
}

# Keep-outs: no standard cell inside a macro's halo, except those that the
# targets place there on purpose
set exempt [expr {[info exists check_halo_exempt] ? $check_halo_exempt : {}}]
set intruders 0
set intruder_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exempt {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_insts {
    set keep [$macro getBBox]
    set halo [dbu $check_halo]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
          && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      lappend intruder_names $name
      break
    }
  }
}
verdict [expr {$intruders == 0}] keep_outs "$intruders cells within $check_halo um of a macro [lrange $intruder_names 0 4]"

level_checks

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y <= [$die yMin] + [dbu 0.5] ? "south" : \
                  $y >= [$die yMax] - [dbu 0.5] ? "north" : \
                  $x <= [$die xMin] + [dbu 0.5] ? "west" : \
                  $x >= [$die xMax] - [dbu 0.5] ? "east" : "inside"}]
  set expected [pin_side $name]
  if {$side ne $expected} {
    lappend wrong_side "$name on $side, expected $expected"
  }
  if {$layer ni $check_pin_layers} {
    lappend wrong_layer "$name on $layer"
  }
  dict set pin_place $name [list $side [um $x] [um $y]]
}
verdict [expr {[llength $wrong_side] == 0}] pin_sides \
  "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layers \
  "[llength $wrong_layer] off $check_pin_layers [lrange $wrong_layer 0 4]"

pin_order_checks

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_signal [lindex [split $signal_layers -] end]
verdict [expr {[layer_index $top_signal] <= [layer_index $check_top_layer]}] routing_layers \
  "signals routed up to $top_signal, limit $check_top_layer"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 5} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_index $check_top_layer]} {
      incr high_wires
      break
    }
  }
}
verdict [expr {$high_wires == 0}] routed_layers "$high_wires signal nets above $check_top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Trace each chain backwards from its scan output port: every net has one
# driver, so the walk needs no search. Buffers and inverters that repair put
# on a chain are passed, and a slice is entered at its scan output pin.
proc chain_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

set on_chain [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $check_chains} {incr chain} {
  set term [$block findBTerm "$scan_out_port\[$chain\]"]
  set net  [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set complete 0
  set first ""
  while {$net ne "NULL"} {
    set driver [chain_driver $net]
    if {[llength $driver] == 0} {
      break
    }
    lassign $driver kind what
    if {$kind eq "port"} {
      set complete [expr {$what eq "$scan_in_port\[$chain\]"}]
      break
    }
    set inst   [$what getInst]
    set master [$inst getMaster]
    set pin    [[$what getMTerm] getName]
    set net    "NULL"
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> lane]} {
      dict set on_chain "[$inst getName]/$lane" $chain
      set in [$inst findITerm "scan_in\[$lane\]"]
      set net [expr {$in eq "NULL" ? "NULL" : [$in getNet]}]
    } elseif {[$inst findITerm SI] ne "NULL" && $pin eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      if {$first eq ""} {
        set first [$inst getName]
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  lappend lengths $length
  if {!$complete} {
    lappend broken $chain
  }
  chain_end_check $chain $first
}
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
verdict [expr {[llength $broken] == 0}] scan_chains \
  "$check_chains chains of $lengths flops of this level, open: $broken"
verdict [expr {[llength $off_chain] == 0 && $scan_flops > 0}] scan_coverage \
  "$scan_flops scan flops, [llength $off_chain] off every chain [lrange $off_chain 0 3]"

set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "DFF*" $name] && ![string match "*ASRH*" $name]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] scan_swap "[llength $plain] flops without scan [lrange $plain 0 3]"

finish
