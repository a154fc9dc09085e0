# ============================================================================
# vmem_slice.tcl : floorplan and scan targets of the slice
# ============================================================================

# Outline and utilization
proc outline_check {width height} {
  global die_width die_height
  verdict [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] outline \
    [format "%.3f x %.3f um, settings %.3f x %.3f" $width $height $die_width $die_height]
}

set check_utilization         62.0
set check_utilization_ceiling 72.0

# Macros
set check_macro_count 9
set check_orients     {fakeram_256x64 {R0 MY} fakeregfile_64x64 {R0 MY}}
set check_orient_of   {}
for {set bank 0} {$bank < 4} {incr bank} {
  dict set check_orient_of "u_bank$bank.u_ram.u_ram_lo" MY
  dict set check_orient_of "u_bank$bank.u_ram.u_ram_hi" R0
}
set check_halo        1.0

# The SRAM clock rows run across the pin channels up to the macros, so
# their end caps stand inside the halo
set check_halo_exempt {PHY_EDGE_clock_row_*}
set check_channel     12.0

# Pins and layers
set check_pin_layers  {M3 M5}
set check_top_layer   M5

# Scan
set check_chains      2

# Every pin lies on the spine edge, the south edge in the slice's own frame
proc pin_side {name} {
  return south
}

# Facing pairs: the west macro of a bank mirrored, the pin channel between
# them, the macro block against the far edge and the return buffer near
# the spine edge
proc level_checks {} {
  global check_channel
  set core [[block] getCoreArea]
  for {set bank 0} {$bank < 4} {incr bank} {
    set low  [[block] findInst "u_bank$bank.u_ram.u_ram_lo"]
    set high [[block] findInst "u_bank$bank.u_ram.u_ram_hi"]
    if {$low eq "NULL" || $high eq "NULL"} {
      verdict 0 "pair $bank" "macro not found"
      continue
    }
    set gap [um [expr {[[$high getBBox] xMin] - [[$low getBBox] xMax]}]]
    set level [expr {[[$high getBBox] yMin] == [[$low getBBox] yMin]}]
    verdict [expr {$level && abs($gap - $check_channel) <= 0.5}] "pair $bank" \
      [format "pin channel %.2f um, target %.1f" $gap $check_channel]
  }
  set top 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  set margin [um [expr {[$core yMax] - $top}]]
  verdict [expr {$margin <= 5.0}] far_edge [format "bank block %.2f um below the core's north edge" $margin]
  set buffer [[block] findInst "u_return.u_ram.u_ram"]
  set lift [expr {$buffer eq "NULL" ? 1e9 : [um [expr {[[$buffer getBBox] yMin] - [$core yMin]}]]}]
  verdict [expr {$lift <= 20.0}] return_buffer [format "%.2f um above the spine edge" $lift]
}

# Groups along the spine edge, west to east, in the settings' order
proc pin_order_checks {} {
  global pin_groups pin_place
  set previous -1.0
  set ordered 1
  foreach {group lanes patterns} $pin_groups {
    set low 1e9
    set high -1e9
    foreach name [dict keys $pin_place] {
      foreach pattern $patterns {
        if {[string match "$pattern*" $name]} {
          set x [lindex [dict get $pin_place $name] 1]
          set low  [expr {min($low, $x)}]
          set high [expr {max($high, $x)}]
        }
      }
    }
    if {$low < $previous} {
      set ordered 0
    }
    set previous $high
  }
  verdict $ordered pin_groups "groups west to east: [lmap {group lanes patterns} $pin_groups {set group}]"
}

# A slice has no synchronizer, so any flop may end a chain
proc chain_end_check {chain last} {
}
