# ============================================================================
# pdn.tcl : well taps and power grid
# ============================================================================

source flow/common.tcl

load_stage macros
run_hook pdn

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are already cut around the macros, so no halo is asked for here
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 straps run over the whole block, macros included, and are the supply
# pins that the top level joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Macro supplies are M4 bars, joined to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins at the feeds
# ----------------------------------------------------------------------------

# Where the level above feeds the straps at a pitch, the supply pins are
# pads of each strap centred on the feeds, in place of whole straps
proc feed_pins {net first} {
  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    error "pdn: no supply pin $net"
  }
  set layer  [[ord::get_db_tech] findLayer M5]
  set die    [[block] getDieArea]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $straps]} {
    error "pdn: supply pin $net has no M5 strap"
  }
  # Macros whose straps take feeds at half the pitch, as y ranges by strap
  set dense {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::feed_dense_masters} {
      lappend dense [$inst getBBox]
    }
  }
  set pads 0
  set half [dbu [expr {$::feed_length / 2}]]
  set step [dbu [expr {$::feed_pitch / 2}]]
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    set lowest  [expr {max($y0, [$die yMin] + [dbu $::feed_margin])}]
    set highest [expr {min($y1, [$die yMax] - [dbu $::feed_margin])}]
    set index   0
    for {set centre [expr {[$die yMin] + [dbu $first]}]} {$centre + $half <= $highest} \
        {incr centre $step; incr index} {
      if {$centre - $half < $lowest} {
        continue
      }
      if {$index % 2} {
        set over 0
        foreach box $dense {
          if {$x1 > [$box xMin] && $x0 < [$box xMax]
              && $centre > [$box yMin] - $step && $centre < [$box yMax] + $step} {
            set over 1
          }
        }
        if {!$over} {
          continue
        }
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]
      $bpin setPlacementStatus FIRM
      incr pads
    }
  }
  puts "pdn: $net pins, $pads pads on [llength $straps] straps"
}

if {[info exists feed_pitch]} {
  dict for {net first} $feed_first {
    feed_pins $net $first
  }
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
